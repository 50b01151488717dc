# macro clock distribution
# Each group's macros get a clock of their own: a leaf buffer for every macro at the mouth of its
# pin channel, and a row buffer for each row of leaves, which taps the register tree of the same
# group. The tap is the tree net whose arrival, with the
# distribution's own delay, lands nearest the planned arrival, which is set against the register
# mean by macro_clock_offset (slow corner), so that the 50 ps input hold is met at the fast corner
# without hold buffers and the write data still meets setup at the slow corner.

proc macro_arrival {inst} {
  return [get_property [get_pins "[string map {\\ {}} [$inst getName]]/clk"] arrival_max_rise]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_names {iterms} {
  return [lmap iterm $iterms {string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
}

# every clock net of a group's tree below its gate, with the arrival at its driver
proc group_tree_nets {gate} {
  set nets {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set master [[[$load getInst] getMaster] getName]
      if {[regexp {^(BUF|CKINV)} $master] && ![string match macro_clock* [[$load getInst] getName]]} {
        lappend pending [[[$load getInst] getFirstOutput] getNet]
      }
    }
  }
  return $nets
}

proc net_arrival {net} {
  set driver [$net getFirstOutput]
  return [get_property [get_pins [string map {\\ {}} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]] arrival_max_rise]
}

proc register_mean {nets} {
  set total 0.0
  set count 0
  foreach net $nets {
    foreach load [$net getITerms] {
      if {[string match SDFH* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
        set total [expr {$total + [pin_arrival [$load getInst] CLK]}]
        incr count
      }
    }
  }
  return [expr {$total / $count}]
}

set die_box [$block getDieArea]
set die_middle_y [expr {([$die_box yMin] + [$die_box yMax]) / 2}]
set core_box [$block getCoreArea]
set row_unit [expr {round(0.27 * $micron)}]
set by_group {}
dict for {inst net} $macro_clocks {
  set group -1
  for {set index 0} {$index < 4} {incr index} {
    set gate [$block findInst "u_clock_control.g_group\\\[$index\\\].u_group_gate.u_cell"]
    if {[lsearch -exact [group_tree_nets $gate] $net] >= 0} {
      set group $index
    }
  }
  if {$group < 0} {
    error "no group tree holds the former clock net of [$inst getName]"
  }
  dict lappend by_group $group $inst
}

dict for {group macros} $by_group {
  set gate [$block findInst "u_clock_control.g_group\\\[$group\\\].u_group_gate.u_cell"]
  set tree [group_tree_nets $gate]
  foreach inst $macros {
    [$inst findITerm clk] connect [[$gate findITerm GCLK] getNet]
  }

  # leaves at the channel mouths
  # macros whose clock pins lie within a channel of each other share a leaf, which stands where
  # the channel opens towards the core
  set pins [lsort -integer -index 1 [lmap inst $macros {
    lassign [iterm_center [$inst findITerm clk]] x y
    list $inst $x $y
  }]]
  set channels {}
  foreach entry $pins {
    lassign $entry inst x y
    set key [expr {$y > $die_middle_y}]
    set joined 0
    set index 0
    foreach channel $channels {
      lassign $channel side cx members
      if {$side == $key && abs($cx - $x) <= round($macro_clock_channel * $micron)} {
        lset channels $index [list $side $cx [concat $members [list $inst]]]
        set joined 1
        break
      }
      incr index
    }
    if {!$joined} {
      lappend channels [list $key $x [list $inst]]
    }
  }
  set leaves {}
  foreach channel $channels {
    lassign $channel side x members
    set low {}
    set high {}
    foreach inst $members {
      set box [$inst getBBox]
      lappend low [$box yMin]
      lappend high [$box yMax]
    }
    set pin_y [lindex [iterm_center [[lindex $members 0] findITerm clk]] 1]
    set lowest [tcl::mathfunc::min {*}$low]
    set highest [tcl::mathfunc::max {*}$high]
    # the leaf stands beyond the pin end of the channel where rows are left there, and otherwise at
    # the channel's mouth on the core side
    set near_top [expr {abs($pin_y - $highest) < abs($pin_y - $lowest)}]
    if {$near_top} {
      set mouth [expr {$highest + 8 * $row_unit}]
      if {$mouth > [$core_box yMax] - 8 * $row_unit} {
        set mouth [expr {$lowest - 4 * $row_unit}]
      }
    } else {
      set mouth [expr {$lowest - 8 * $row_unit}]
      if {$mouth < [$core_box yMin] + 8 * $row_unit} {
        set mouth [expr {$highest + 4 * $row_unit}]
      }
    }
    foreach inst $members {
      lassign [iterm_center [$inst findITerm clk]] pin_x
      insert_buffer -buffer_cell $macro_clock_leaf_buffer -load_pins [get_pins [pin_names [list [$inst findITerm clk]]]] \
        -location [list [expr {$pin_x / $micron}] [expr {$mouth / $micron}]] -buffer_name macro_clock_leaf -net_name macro_clock_leaf
      set leaf [[[$inst findITerm clk] getNet] getFirstOutput]
      lappend leaves [list [$leaf getInst] $side $x $mouth]
    }
  }

  # segments along each row of mouths
  set segments {}
  foreach side {0 1} {
    set row [lsort -integer -index 2 [lsearch -all -inline -index 1 $leaves $side]]
    for {set first 0} {$first < [llength $row]} {incr first $macro_clock_segment_size} {
      set members [lrange $row $first [expr {$first + $macro_clock_segment_size - 1}]]
      set x [expr {([lindex $members 0 2] + [lindex $members end 2]) / 2}]
      set y [lindex $members 0 3]
      insert_buffer -buffer_cell $macro_clock_segment_buffer -load_pins [get_pins [pin_names [lmap member $members {[lindex $member 0] findITerm A}]]] \
        -location [list [expr {$x / $micron}] [expr {$y / $micron}]] -buffer_name macro_clock_segment -net_name macro_clock_segment
      lappend segments [list [[[[lindex $members 0 0] findITerm A] getNet] getFirstOutput] $x $y]
    }
  }

  # root beside the group gate, so that the rows' wires load neither the gate nor the tree
  set gate_box [$gate getBBox]
  insert_buffer -buffer_cell $macro_clock_root_buffer -load_pins [get_pins [pin_names [lmap segment $segments {[[lindex $segment 0] getInst] findITerm A}]]] \
    -location [list [expr {[$gate_box xMin] / $micron}] [expr {[$gate_box yMin] / $micron}]] -buffer_name macro_clock_root -net_name macro_clock_root
  set first_segment [[lindex $segments 0 0] getInst]
  set heads [list [[[[$first_segment findITerm A] getNet] getFirstOutput] getInst]]
  detailed_placement
  estimate_parasitics -placement

  # tap
  # the distribution's own delay is measured from the root's input, and the tree net near the root
  # whose arrival, with that delay, lands nearest the planned arrival takes the root
  set x 0
  set y 0
  foreach segment $segments {
    incr x [lindex $segment 1]
    incr y [lindex $segment 2]
  }
  set x [expr {$x / [llength $segments]}]
  set y [expr {$y / [llength $segments]}]
  set gate_net [[$gate findITerm GCLK] getNet]
  set mean [register_mean $tree]
  set target [expr {$mean + $macro_clock_offset}]
  set correction 0.0
  set kept {}
  for {set pass 1} {$pass <= 4} {incr pass} {
    set total 0.0
    foreach inst $macros {
      set total [expr {$total + [macro_arrival $inst]}]
    }
    set arrival [expr {$total / [llength $macros]}]
    set own [expr {$arrival - [net_arrival [[[lindex $heads 0] findITerm A] getNet]]}]
    puts [format "macro clock group %d pass %d: register mean %.1f, planned %.1f, macro mean %.1f, own delay %.1f ps" \
      $group $pass $mean $target $arrival $own]
    set tap [[[lindex $heads 0] findITerm A] getNet]
    if {![llength $kept] || abs($target - $arrival) < [lindex $kept 0]} {
      set kept [list [expr {abs($target - $arrival)}] $tap]
    }
    if {$pass > 1} {
      set correction [expr {$correction + $target - $arrival}]
    }
    if {abs($target - $arrival) <= $macro_clock_tolerance || $pass == 4} {
      break
    }
    set best {}
    foreach net $tree {
      set driver [[$net getFirstOutput] getInst]
      set dbox [$driver getBBox]
      set distance [expr {abs([$dbox xMin] - $x) + abs([$dbox yMin] - $y)}]
      if {$net ne $gate_net && $distance > round($macro_clock_tap_reach * $micron)} {
        continue
      }
      set miss [expr {abs([net_arrival $net] + $own - $target - $correction)}]
      if {![llength $best] || $miss < [lindex $best 0]} {
        set best [list $miss $net]
      }
    }
    if {![llength $best]} {
      error "no tree net of group $group lies within reach of the macro clock"
    }
    foreach head $heads {
      [$head findITerm A] disconnect
      [$head findITerm A] connect [lindex $best 1]
    }
    estimate_parasitics -placement
  }

  # the pass nearest the plan is kept
  if {[lindex $kept 1] ne [[[lindex $heads 0] findITerm A] getNet]} {
    foreach head $heads {
      [$head findITerm A] disconnect
      [$head findITerm A] connect [lindex $kept 1]
    }
    estimate_parasitics -placement
  }
  set total 0.0
  foreach inst $macros {
    set total [expr {$total + [macro_arrival $inst]}]
  }
  puts [format "macro clock group %d: macro mean %.1f ps, %+.1f ps from the register mean" \
    $group [expr {$total / [llength $macros]}] [expr {$total / [llength $macros] - $mean}]]
}
