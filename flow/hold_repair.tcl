source [file join [file dirname [info script]] settings.tcl]

set mode $::env(HOLD_MODE)
read_stage $::env(HOLD_FROM)
set ::clock_tree_built 1
read_sdc constraints/kochab_gmd_$mode.sdc
set_propagated_clock [all_clocks]

# extraction allowances
# every endpoint is repaired to the margin and the allowance for all endpoints, and the macros'
# clock pins take the difference of the two allowances as extra hold uncertainty
set block [ord::get_db_block]
raise_macro_hold constraints/kochab_gmd_$mode.sdc [expr {$hold_macro_allowance - $hold_extraction_allowance}]
set repair_margin [expr {$hold_keep_margin + $hold_extraction_allowance}]

set_layer_values
set_routing_layers -signal $signal_layers -clock $clock_layers

proc read_extraction {} {
  global build mode
  write_def $build/hold/extracted_$mode.def
  extract_def $build/hold/extracted_$mode.def $build/hold/extracted_$mode.spef
  read_spef $build/hold/extracted_$mode.spef
}

# incremental route
# cells that keep their place and size are locked, so that only new and resized cells move, and
# every net on a changed cell loses its wires for the incremental route
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

proc route_changes {before {rewired {}}} {
  global build mode
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]
        && [dict get $before [$inst getName]] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    } elseif {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach name $rewired {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "nets rerouted [dict size $touched]"
  global_route -end_incremental
  detailed_route -output_drc $build/reports/hold_${mode}_drc.rpt -droute_end_iter 64 -verbose 0
  read_extraction
}

file mkdir $build/hold
read_extraction
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts "mode $mode: setup slack $setup_slack, hold slack $hold_slack"

# slew and setup recovery
# the trim hands the loads of removed strings back to their drivers, which slows some paths, and
# the routed repair's hold buffers may drive long wires, so slew and setup are repaired in this
# mode's constraints before hold
proc pin_delay {inst kind} {
  set values {}
  foreach edge {rise fall} {
    set input [get_property [get_pins [string map {\\ {}} [$inst getName]]/A] arrival_${kind}_$edge]
    set output [get_property [get_pins [string map {\\ {}} [$inst getName]]/Y] arrival_${kind}_$edge]
    if {[string is double -strict $input] && [string is double -strict $output] && abs($input) < 1e6 && abs($output) < 1e6} {
      lappend values [expr {$output - $input}]
    }
  }
  return [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : 0.0}]
}

set before [cell_states]
global_route -start_incremental
repair_design

# hold chain shortening
# where a path misses the setup target, the hold buffers in the single-load chain in front of its
# endpoint go one at a time, largest slow-corner delay first, while the endpoint keeps its hold
# repair target and a cushion for the other modes at the fast corner without them
set rewired {}
set shortened 0
foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $hold_setup_target] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]} {
      break
    }
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set hold_slack [get_property $pin slack_min]
  if {![llength $chain] || ![string is double -strict $hold_slack]} {
    continue
  }
  set ordered [lsort -real -decreasing -index 0 [lmap inst $chain {list [pin_delay $inst max] $inst}]]
  foreach entry $ordered {
    set inst [lindex $entry 1]
    set fast [pin_delay $inst min]
    if {$hold_slack - $fast < $repair_margin + $hold_shortening_cushion} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach load [$output getITerms] {
      if {[$load getInst] ne $inst} {
        $load disconnect
        $load connect $input
      }
    }
    lappend rewired [$input getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    set hold_slack [expr {$hold_slack - $fast}]
    incr shortened
  }
}
puts "mode $mode: $shortened hold buffers taken out of chains short of setup"

if {$setup_slack < $hold_setup_target} {
  repair_timing -setup -setup_margin $hold_setup_target
}
route_changes $before $rewired
puts "mode $mode after slew and setup recovery: setup slack [sta::worst_slack -max], hold slack [sta::worst_slack -min]"

# repair cell delay
# the setup room that a pin needs is the repair cell's delay at the slow corner plus the setup bar,
# taken from the repair cells already in the layout that drive one pin of the same kind
proc pin_kind {pin} {
  return [expr {[[[[sta::sta_to_db_pin [get_pins $pin]] getInst] getMaster] isBlock] ? "macro" : "register"}]
}

proc arrival_max {pin} {
  set values {}
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend values $value
    }
  }
  return [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : "none"}]
}

set delays {macro {} register {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $hold_repair_cell} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [lsearch -all -inline -not [$net getITerms] [$inst findITerm Y]]
  if {[llength $loads] != 1} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set load "[string map {\\ {}} [[[lindex $loads 0] getInst] getName]]/[[[lindex $loads 0] getMTerm] getName]"
  set output [arrival_max [get_pins $name/Y]]
  set input [arrival_max [get_pins $name/A]]
  if {$output ne "none" && $input ne "none"} {
    dict lappend delays [pin_kind $load] [expr {$output - $input}]
  }
}
set room {}
dict for {kind values} $delays {
  if {[llength $values] < 10} {
    set values [concat {*}[dict values $delays]]
  }
  if {[llength $values] < 10} {
    error "fewer than 10 single-load $hold_repair_cell cells to take the repair delay from"
  }
  set values [lsort -real $values]
  set delay [lindex $values [expr {int(0.9 * ([llength $values] - 1))}]]
  dict set room $kind [expr {$delay + $hold_repair_setup_bar}]
  puts [format "mode %s: %s pins need %.1f ps of setup room (%s delay %.1f ps, 90th of %d)" $mode $kind \
    [dict get $room $kind] $hold_repair_cell $delay [llength $values]]
}

# repair in this mode's own constraints
# every endpoint under the margin gets a delay cell of its own in front of its pin, round by round on
# routed parasitics, because the resizer's hold repair buffered thousands of endpoints that the trace
# finds needing nothing. A pin without the setup room for the cell keeps its slack and is listed.
set skipped_file [open $build/reports/hold_${mode}_no_room.txt w]
puts $skipped_file "# round\tpin\thold_slack_ps\tsetup_slack_ps\troom_needed_ps"
for {set round 1} {$round <= $hold_repair_rounds} {incr round} {
  set pins {}
  set skipped 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $repair_margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    set needed [dict get $room [pin_kind [get_full_name $pin]]]
    if {[get_property $pin slack_max] < $needed} {
      puts $skipped_file [format "%d\t%s\t%.2f\t%.2f\t%.1f" $round [get_full_name $pin] [get_property $path slack] \
        [get_property $pin slack_max] $needed]
      incr skipped
      continue
    }
    lappend pins [get_full_name $pin]
  }
  puts "mode $mode round $round: [llength $pins] endpoints under [format %.1f $repair_margin] ps, $skipped more without setup room"
  if {![llength $pins]} {
    break
  }
  set before [cell_states]
  global_route -start_incremental
  set micron [$block getDbUnitsPerMicron]
  foreach pin $pins {
    set box [[sta::sta_to_db_pin [get_pins $pin]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    insert_buffer -buffer_cell $hold_repair_cell -load_pins [get_pins $pin] -location [list $x $y] \
      -buffer_name hold_$mode -net_name hold_$mode
  }
  route_changes $before
  puts "mode $mode after round $round: setup slack [sta::worst_slack -max], hold slack [sta::worst_slack -min]"
}

write_stage hold
close $skipped_file

if {[file exists $build/reports/hold_${mode}_drc.rpt] && [regexp {violation type} [read [open $build/reports/hold_${mode}_drc.rpt]]]} {
  error "the hold repair in $mode left router violations"
}
foreach {kind slack} [list setup [sta::worst_slack -max] hold [sta::worst_slack -min]] {
  if {$slack < 0} {
    error "$kind slack $slack ps in $mode after the hold repair"
  }
}
