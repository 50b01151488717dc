source [file join [file dirname [info script]] settings.tcl]

read_stage route
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
raise_macro_hold $::env(FLOW_SDC) $hold_macro_allowance
set_layer_values
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

proc read_extraction {} {
  global build
  write_def $build/eco/extracted.def
  extract_def $build/eco/extracted.def $build/eco/extracted.spef
  read_spef $build/eco/extracted.spef
}

# routed timing
file mkdir $build/eco
read_extraction
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts "routed setup slack $setup_slack, hold slack $hold_slack"

# repair rounds
# cells that keep their place and size are locked, so that only new and resized cells move,
# and every net on a changed cell loses its wires for the incremental route
for {set round 1} {$round <= 3 && ($setup_slack < 10 || $hold_slack < 0)} {incr round} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin 15
  repair_timing -hold -hold_margin 5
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
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "nets rerouted [dict size $touched]"
  global_route -end_incremental
  detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64 -verbose 0
  read_extraction
  set setup_slack [sta::worst_slack -max]
  set hold_slack [sta::worst_slack -min]
  puts "after repair round $round setup slack $setup_slack, hold slack $hold_slack"
}

write_stage eco

# slack left over
# a miss fails the stage unless the pending list names it
set pending {}
if {[file exists tb/pending]} {
  set pending [read [open tb/pending]]
}
if {[file exists $build/reports/eco_drc.rpt] && [regexp {violation type} [read [open $build/reports/eco_drc.rpt]]]} {
  error "the routed repair left router violations"
}
foreach {kind slack} [list setup [sta::worst_slack -max] hold [sta::worst_slack -min]] {
  if {$slack < 0 && ![regexp -line "^${config_name}:slack:$kind" $pending]} {
    error "$kind slack $slack ps after the routed repair, and the pending list names no $kind miss"
  }
}
