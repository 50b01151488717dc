source [file join [file dirname [info script]] settings.tcl]

set mode $::env(HOLD_MODE)
read_stage $::env(HOLD_FROM)
set ::clock_tree_built 1
read_sdc constraints/kochab_gmd_$mode.sdc
set_propagated_clock [all_clocks]

# extraction allowances
# every endpoint is repaired to the margin and the allowance for all endpoints, and the macros'
# clock pins take the difference of the two allowances as extra hold uncertainty
set uncertainty [regexp -all -inline -line {set_clock_uncertainty -hold (\S+)} [read [open constraints/kochab_gmd_$mode.sdc]]]
set uncertainty [lsort -unique [lmap {match value} $uncertainty {set value}]]
if {[llength $uncertainty] != 1} {
  error "the $mode constraints give hold uncertainties '$uncertainty', not one value"
}
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clocks [string map {\\ {}} "[$inst getName]/clk"]
  }
}
set_clock_uncertainty -hold [expr {$uncertainty + $hold_macro_allowance - $hold_extraction_allowance}] [get_pins $macro_clocks]
set repair_margin [expr {$hold_keep_margin + $hold_extraction_allowance}]

set_layer_values
set_routing_layers -signal $signal_layers -clock $clock_layers

proc read_extraction {} {
  global platform build mode
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/hold/extracted_$mode.spef
  read_spef $build/hold/extracted_$mode.spef
}

file mkdir $build/hold
read_extraction
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts "mode $mode: setup slack $setup_slack, hold slack $hold_slack"

# repair in this mode's own constraints
# every endpoint under the margin gets a delay cell of its own in front of its pin, round by round on
# routed parasitics, because the resizer's hold repair buffered thousands of endpoints that the trace
# finds needing nothing. A pin without the setup room for the cell at the slow corner keeps its slack.
# Only new cells move, and nets on them lose their wires for the incremental route.
for {set round 1} {$round <= $hold_repair_rounds} {incr round} {
  set pins {}
  set skipped 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $repair_margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    if {[get_property $pin slack_max] < $hold_repair_setup_room} {
      incr skipped
      continue
    }
    lappend pins [get_full_name $pin]
  }
  puts "mode $mode round $round: [llength $pins] endpoints under [format %.1f $repair_margin] ps, $skipped more without setup room"
  if {![llength $pins]} {
    break
  }
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  set micron [$block getDbUnitsPerMicron]
  foreach pin $pins {
    set box [[sta::sta_to_db_pin [get_pins $pin]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    insert_buffer -buffer_cell $hold_repair_cell -load_pins [get_pins $pin] -location [list $x $y] \
      -buffer_name hold_$mode -net_name hold_$mode
  }
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    } elseif {![dict exists $before [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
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
  puts "mode $mode after round $round: setup slack [sta::worst_slack -max], hold slack [sta::worst_slack -min]"
}

write_stage hold

if {[file exists $build/reports/hold_${mode}_drc.rpt] && [regexp {violation type} [read [open $build/reports/hold_${mode}_drc.rpt]]]} {
  error "the hold repair in $mode left router violations"
}
foreach {kind slack} [list setup [sta::worst_slack -max] hold [sta::worst_slack -min]] {
  if {$slack < 0} {
    error "$kind slack $slack ps in $mode after the hold repair"
  }
}
