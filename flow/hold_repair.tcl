source [file join [file dirname [info script]] settings.tcl]

set mode $::env(HOLD_MODE)
read_stage $::env(HOLD_FROM)
set ::clock_tree_built 1
read_sdc constraints/kochab_gmd_$mode.sdc
set_propagated_clock [all_clocks]
set_layer_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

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
# only new cells move, and nets on them lose their wires for the incremental route
if {$hold_slack < $hold_keep_margin} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_keep_margin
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
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "nets rerouted [dict size $touched]"
  global_route -end_incremental
  detailed_route -output_drc $build/reports/hold_${mode}_drc.rpt -droute_end_iter 64 -verbose 0
  read_extraction
  puts "mode $mode after repair: setup slack [sta::worst_slack -max], hold slack [sta::worst_slack -min]"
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
