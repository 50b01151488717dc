source [file join [file dirname [info script]] settings.tcl]

read_stage place
read_sdc $::env(FLOW_SDC)
set_layer_values
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# clock wires are estimated on M5, where trunks are routed, at well under half the resistance
# that the platform assumes
set_wire_rc -clock -layer M5

# macro clocks
# the banks' and strips' clock pins leave their nets while the tree is built and join it
# afterwards, because the tree builder would give them a tree of their own, well ahead of their
# registers
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    dict set macro_clocks $inst [$pin getNet]
    $pin disconnect
  }
}

estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_skew_bound

proc center_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc center_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {inst x y} {
  set box [$inst getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

detailed_placement

# timing behind the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# port registers
# the port budgets count from the mean clock arrival at the registers, and a register at a port
# must lie within 5% of the period of it. The ingress column at the west edge hangs at the far end
# of its group's tree, so port registers off the mean are taken off their leaves in clusters, and
# each cluster gets a buffer of its own on the tree net whose arrival plus that buffer lands nearest
# the mean. The functional clock alone is measured, with the scan_clk and select arcs of the root
# mux cut, because scan_en reaches the select as data and its arrival would count as the latest.
proc pin_arrival {inst pin} {
  return [get_property [get_pins [string map {\\ {}} "[$inst getName]/$pin"]] arrival_max_rise]
}

set root_mux [get_cells u_clock_control.u_root_mux.u_cell]
set_disable_timing -from B1 -to Y $root_mux
set_disable_timing -from A2 -to Y $root_mux
set_disable_timing -from B2 -to Y $root_mux
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set total 0.0
set count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set total [expr {$total + [pin_arrival $inst CLK]}]
    incr count
  }
}
set mean [expr {$total / $count}]

for {set pass 1} {$pass <= 2} {incr pass} {
  set port_registers {}
  foreach pin [concat [get_fanout -from [get_ports {ing_valid ing_first ing_last ing_data[*] egr_ready}] -endpoints_only -flat] \
               [get_fanin -to [get_ports {ing_ready egr_valid egr_first egr_last egr_data[*]}] -startpoints_only -flat]] {
    set inst [$block findInst [get_property [get_property $pin instance] full_name]]
    if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]
        && abs([pin_arrival $inst CLK] - $mean) > $port_clock_window} {
      dict set port_registers [$inst getName] [list [expr {[center_x $inst] > $die_middle}] [center_y $inst] $inst]
    }
  }

  # every buffer of the tree above a register, nearest the root first
  proc tree_buffers {net} {
    set path {}
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set path [linsert $path 0 [$driver getInst]]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    return $path
  }

  set ordered [lsort -integer -index 0 [lsort -real -index 1 [dict values $port_registers]]]
  set moved 0
  set first 0
  while {$first < [llength $ordered]} {
    set entries [lrange $ordered $first [expr {$first + $port_cluster_size - 1}]]
    set entries [lsearch -all -inline -index 0 $entries [lindex $entries 0 0]]
    set cluster [lmap entry $entries {lindex $entry 2}]
    incr first [llength $cluster]
    set best {}
    foreach buffer [tree_buffers [[[lindex $cluster 0] findITerm CLK] getNet]] {
      set miss [expr {abs([pin_arrival $buffer A] + $port_clock_delay - $mean)}]
      if {![llength $best] || $miss < [lindex $best 0]} {
        set best [list $miss [[$buffer findITerm A] getNet]]
      }
    }
    if {![llength $best]} {
      continue
    }
    set names {}
    set x 0
    set y 0
    foreach inst $cluster {
      set clock_pin [$inst findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect [lindex $best 1]
      lappend names [string map {\\ {}} "[$inst getName]/CLK"]
      incr x [center_x $inst]
      incr y [center_y $inst]
    }
    insert_buffer -buffer_cell $port_clock_buffer -load_pins [get_pins $names] \
      -location [list [expr {$x / [llength $cluster] / $micron}] [expr {$y / [llength $cluster] / $micron}]] \
      -buffer_name port_clock -net_name port_clock
    incr moved [llength $cluster]
  }
  detailed_placement
  estimate_parasitics -placement
  set spread 0.0
  dict for {name entry} $port_registers {
    set spread [expr {max($spread, abs([pin_arrival [lindex $entry 2] CLK] - $mean))}]
  }
  puts "port register pass $pass: moved $moved, mean clock arrival [format %.1f $mean] ps, largest offset of those moved [format %.1f $spread] ps"
}
unset_disable_timing -from B1 -to Y $root_mux
unset_disable_timing -from A2 -to Y $root_mux
unset_disable_timing -from B2 -to Y $root_mux

# tree evening
if {$clock_tree_evening} {
  repair_clock_tree -max_skew $clock_skew_bound
  detailed_placement
}

source [file join [file dirname [info script]] macro_clock.tcl]

repair_timing -setup
raise_macro_hold $::env(FLOW_SDC) $hold_macro_allowance
repair_timing -hold -hold_margin $tree_hold_margin
detailed_placement
check_placement

write_stage cts

# reports
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_clock_skew
report_checks -path_delay min -group_path_count 10 -format end > $build/reports/cts_hold.rpt
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/cts_setup.rpt

set cell_area 0.0
set hold_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  incr slvt [string match *_SL [$master getName]]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "hold buffers %.1f um2, %.2f%% of cell area; SLVT %d of %d cells, %.1f%%" \
  $hold_area [expr {100 * $hold_area / $cell_area}] $slvt $cells [expr {100.0 * $slvt / $cells}]]
