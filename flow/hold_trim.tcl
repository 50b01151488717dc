source [file join [file dirname [info script]] settings.tcl]

read_stage eco
set_layer_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# early slack without the hold buffers
# each session of the trace gives, for every pin that hold buffers drive and every endpoint behind
# it, the worst early slack and the hold buffers' share of that path, in one mode at one corner
set unbuffered {}
foreach session [glob $build/trim/hold_*.tsv] {
  set in [open $session]
  gets $in
  while {[gets $in line] >= 0} {
    lassign [split $line \t] pin endpoint kind unit launch capture weight slack delay
    set value [expr {$slack eq "none" ? 1e9 : $slack - $delay}]
    if {![dict exists $unbuffered $pin] || $value < [dict get $unbuffered $pin]} {
      dict set unbuffered $pin $value
    }
  }
  close $in
}
if {![dict size $unbuffered]} {
  error "no trace rows in $build/trim"
}

# strings of hold buffers
# the margin at each end takes the allowance for its kind of endpoint. A string starts at a hold buffer whose driver is no hold buffer and takes in every hold buffer
# below it. It goes as a whole, or not at all, where every pin at its ends keeps the margin without
# it, because a hold buffer left alone would then drive the whole of a removed one's load.
proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

set removed {}
set kept 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [is_hold [$driver getInst]]} {
    continue
  }
  set string [list $inst]
  set pending [list [[$inst findITerm Y] getNet]]
  set needed 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      if {[is_hold $load_inst]} {
        lappend string $load_inst
        lappend pending [[$load_inst findITerm Y] getNet]
        continue
      }
      set end [string map {\\ {}} "[$load_inst getName]/[[$load getMTerm] getName]"]
      set margin [expr {$hold_keep_margin + ([[$load_inst getMaster] isBlock] ? $hold_macro_allowance : $hold_extraction_allowance)}]
      if {![dict exists $unbuffered $end] || [dict get $unbuffered $end] < $margin} {
        set needed 1
      }
    }
    foreach bterm [$net getBTerms] {
      if {![dict exists $unbuffered [$bterm getName]] || [dict get $unbuffered [$bterm getName]] < $hold_keep_margin + $hold_extraction_allowance} {
        set needed 1
      }
    }
  }
  if {$needed} {
    incr kept [llength $string]
  } else {
    lappend removed {*}$string
  }
}
puts "hold buffers: [expr {$kept + [llength $removed]}], kept $kept, removed [llength $removed]"

# removal and incremental route
# the nets on both sides of a removed buffer lose their wires, since one of them takes over the other
if {[llength $removed]} {
  set nets {}
  foreach inst $removed {
    lappend nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
  }
  global_route -start_incremental
  remove_buffers {*}[lmap inst $removed {string map {\\ {}} [$inst getName]}]
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build/reports/trim_drc.rpt -droute_end_iter 64 -verbose 0
}

write_stage trim
