source $::env(TRACE_SETTINGS)
set corner $::env(TRACE_CORNER)
set spef [file rootname $::env(TRACE_DB)]_$corner.spef

# one corner in the session
read_db $::env(TRACE_DB)
define_corners $corner
set process [dict get $corner_process $corner]
foreach flavor $threshold_flavors {
  dict for {group date} $lib_groups {
    set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${process}_nldm_${date}.$suffix
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
set ::clock_tree_built 1
read_sdc $::env(TRACE_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ {}} $name]
}

# clk arrival at a pin, midway between early and late
proc arrival {name} {
  with_output_to_variable text {report_arrival -digits 3 [get_pins $name]}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  error "no clk arrival at $name"
}

# registers and macros under each group gate
set sinks {}
set macro_group {}
for {set group 0} {$group < 4} {incr group} {
  set gate [$block findInst "u_clock_control.g_group\\\[$group\\\].u_group_gate.u_cell"]
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$load getMTerm] getName] eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[[$inst getMaster] isBlock]} {
        dict set macro_group [plain [$inst getName]] $group
      } elseif {[string match SDFH* $master]} {
        dict lappend sinks $group [plain "[$inst getName]/CLK"]
      }
    }
  }
}

set out [open $::env(TRACE_OUT) w]
puts $out [join [list corner $corner] \t]
puts $out [join [list parasitics [file tail $spef]] \t]

# mean register arrival of each group
set means {}
dict for {group pins} $sinks {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival $pin]}]
  }
  dict set means $group [expr {$total / [llength $pins]}]
  puts $out [join [list group $group [llength $pins] [format %.2f [dict get $means $group]]] \t]
}

# hold buffers that serve each macro
# a string of hold buffers is followed to the first cell that is no buffer, each buffer is shared
# out among the pins that its string drives, and each pin among the endpoints of its fan-out
set pin_share {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set pending [list [[$inst findITerm Y] getNet]]
  set ends {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      if {[string match hold* [$load_inst getName]]} {
        lappend pending [[$load_inst findITerm Y] getNet]
      } else {
        lappend ends [plain "[$load_inst getName]/[[$load getMTerm] getName]"]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ends [$bterm getName]
    }
  }
  foreach end $ends {
    dict set pin_share $end [expr {([dict exists $pin_share $end] ? [dict get $pin_share $end] : 0) + 1.0 / [llength $ends]}]
  }
}
set served {}
dict for {pin share} $pin_share {
  set object [get_pins -quiet $pin]
  if {![llength $object]} {
    continue
  }
  set endpoints [get_fanout -from $object -endpoints_only -flat]
  foreach endpoint $endpoints {
    if {[get_property $endpoint is_port]} {
      continue
    }
    set end_inst [get_full_name [get_property $endpoint instance]]
    if {[dict exists $macro_group $end_inst]} {
      dict set served $end_inst [expr {([dict exists $served $end_inst] ? [dict get $served $end_inst] : 0) + $share / [llength $endpoints]}]
    }
  }
}

# worst path to a pin, and the delay of the hold buffers on it, each from the pin before it
proc worst_path {pin kind} {
  set ends [find_timing_paths -to $pin -path_delay $kind -group_path_count 1]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  set delay 0.0
  set previous 0.0
  foreach point [get_property $end points] {
    set point_pin [get_property $point pin]
    set time [get_property $point arrival]
    if {![get_property $point_pin is_port] && [get_property $point_pin direction] eq "output"
        && [string match hold* [get_full_name [get_property $point_pin instance]]]} {
      set delay [expr {$delay + $time - $previous}]
    }
    set previous $time
  }
  return [list [get_property $end slack] $delay]
}

# every macro: clock, worst input hold and tightest write with and without the hold buffers'
# delay, and its reads
puts $out [join {macro name master group arrival offset hold hold_unbuffered hold_pin write write_unbuffered write_pin read_setup read_hold hold_buffers} \t]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [plain [$inst getName]]
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_group $name]} {
    error "$name is under no group gate"
  }
  set group [dict get $macro_group $name]
  set clock [arrival $name/clk]
  set hold 1e9
  set hold_unbuffered 1e9
  set hold_pin none
  set write 1e9
  set write_unbuffered 1e9
  set write_pin none
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] ne "input" || [get_full_name $pin] eq "$name/clk"} {
      continue
    }
    set early [worst_path $pin min]
    if {![llength $early]} {
      continue
    }
    lassign $early slack delay
    set hold [expr {min($hold, $slack)}]
    if {$slack - $delay < $hold_unbuffered} {
      set hold_unbuffered [expr {$slack - $delay}]
      set hold_pin [get_property $pin lib_pin_name]
    }
    lassign [worst_path $pin max] slack delay
    set write [expr {min($write, $slack)}]
    if {$slack + $delay < $write_unbuffered} {
      set write_unbuffered [expr {$slack + $delay}]
      set write_pin [get_property $pin lib_pin_name]
    }
  }
  if {$hold_pin eq "none" || $write_pin eq "none"} {
    error "$name has no timed input"
  }
  set read_setup 1e9
  set read_hold 1e9
  foreach pin [get_pins $name/rd_out*] {
    set read_setup [expr {min($read_setup, [get_property $pin slack_max])}]
    set read_hold [expr {min($read_hold, [get_property $pin slack_min])}]
  }
  puts $out [join [list macro $name $master $group [format %.2f $clock] \
    [format %+.2f [expr {$clock - [dict get $means $group]}]] \
    [format %.2f $hold] [format %.2f $hold_unbuffered] $hold_pin \
    [format %.2f $write] [format %.2f $write_unbuffered] $write_pin \
    [format %.2f $read_setup] [format %.2f $read_hold] [format %.0f [expr {[dict exists $served $name] ? [dict get $served $name] : 0}]]] \t]
}
close $out
