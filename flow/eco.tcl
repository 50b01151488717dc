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

# shared leaf
# an endpoint still short of the setup bar whose worst path starts at a register on a sibling of
# its own leaf buffer moves to that register's leaf. Launch and capture then share the leaf, and
# the timer removes the early and late spread of that stage from the path. The move is taken
# where the arrivals of the two leaves differ by less than the paths that the endpoint launches
# and its own hold can give up.
proc clock_pin {inst} {
  return [get_pins [string map {\\ {}} "[$inst getName]/CLK"]]
}
proc pin_inst {pin} {
  global block
  return [$block findInst [get_full_name [get_property $pin instance]]]
}
set moved {}
foreach end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max $hold_repair_setup_bar] {
  set pin [get_property $end endpoint]
  set inst [pin_inst $pin]
  set start [pin_inst [get_property $end startpoint]]
  if {$inst eq "NULL" || $start eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]
      || ![string match SDFH* [[$start getMaster] getName]]} {
    continue
  }
  set leaf [[[$inst findITerm CLK] getNet] getFirstOutput]
  set start_leaf [[[$start findITerm CLK] getNet] getFirstOutput]
  if {$leaf eq "NULL" || $start_leaf eq "NULL" || [$leaf getNet] eq [$start_leaf getNet]} {
    continue
  }
  if {![regexp {^BUF} [[[$leaf getInst] getMaster] getName]] || ![regexp {^BUF} [[[$start_leaf getInst] getMaster] getName]]
      || [[[$leaf getInst] findITerm A] getNet] ne [[[$start_leaf getInst] findITerm A] getNet]} {
    continue
  }
  set later [expr {[get_property [clock_pin $start] arrival_max_rise] - [get_property [clock_pin $inst] arrival_max_rise]}]
  set launch [get_property [lindex [find_timing_paths -from [clock_pin $inst] -path_delay max] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] slack]
  if {abs($later) <= min($launch - 15.0, $hold - 10.0)} {
    lappend moved [$inst findITerm CLK] [$start_leaf getNet]
    puts [format "shared leaf: %s from %s to %s, arrival %+.1f ps, slack %.1f ps" [$inst getName] \
      [[$leaf getInst] getName] [[$start_leaf getInst] getName] $later [get_property $end slack]]
  }
}
if {[llength $moved]} {
  global_route -start_incremental
  set nets {}
  foreach {iterm net} $moved {
    lappend nets [$iterm getNet] $net
    $iterm disconnect
    $iterm connect $net
  }
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64 -verbose 0
  read_extraction
  puts "after the leaf moves setup slack [sta::worst_slack -max], hold slack [sta::worst_slack -min]"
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
