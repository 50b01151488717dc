source [file join [file dirname [info script]] settings.tcl]

read_stage global

set block [ord::get_db_block]

proc center_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc center_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc reconnect {iterm net} {
  if {[$iterm getNet] ne $net} {
    $iterm disconnect
    $iterm connect $net
  }
}

# group clocks
set group_nets {}
set group_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [regexp {clock_control\.g_group\\?\[(\d+)} [$inst getName] -> group]} {
    dict set group_nets $group [[$inst findITerm GCLK] getNet]
    dict set group_gates $group $inst
  }
}
if {[lsort [dict keys $group_nets]] ne {0 1 2 3}} {
  error "group gates found: [dict keys $group_nets]"
}

# clock units
# a functional gate carries all its registers with it
set gates {}
set direct {}
set macro_pins {}
dict for {group net} $group_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set registers {}
      foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
        set sink_inst [$sink getInst]
        if {$sink_inst eq $inst} {
          continue
        }
        if {[is_scan_flop $sink_inst]} {
          lappend registers $sink_inst
        } elseif {[[$sink_inst getMaster] isBlock]} {
          lappend macro_pins $sink
        } else {
          error "clock gate [$inst getName] drives [$sink_inst getName]"
        }
      }
      dict set gates $inst $registers
    } elseif {[is_scan_flop $inst]} {
      lappend direct $inst
    } elseif {[[$inst getMaster] isBlock]} {
      lappend macro_pins $iterm
    }
  }
}

set registers $direct
dict for {gate members} $gates {
  lappend registers {*}$members
}
set total [llength $registers]
set scan_flops 0
foreach inst [$block getInsts] {
  incr scan_flops [is_scan_flop $inst]
}
if {$scan_flops != $total} {
  error "$scan_flops scan flops, of which $total hang on the group clocks"
}

# bands of equal register count
set positions [lsort -integer [lmap inst $registers {center_x $inst}]]
set edges {}
for {set band 1} {$band < 4} {incr band} {
  lappend edges [lindex $positions [expr {$band * $total / 4}]]
}

proc band_of {x} {
  global edges
  set band 0
  foreach edge $edges {
    if {$x >= $edge} {
      incr band
    }
  }
  return $band
}

# port registers
# the shift constraints time the ingress ports against group 0 and the egress ports against
# group 3, the groups of their units in the RTL, so the registers at those ports keep these
# groups wherever placement puts them
read_sdc $::env(FLOW_SDC)
set port_groups {}
foreach {group inputs outputs} {
  0 {ing_valid ing_first ing_last ing_data[*]} {ing_ready}
  3 {egr_ready} {egr_valid egr_first egr_last egr_data[*]}
} {
  set pins [concat [get_fanout -from [get_ports $inputs] -endpoints_only -flat] \
            [get_fanin -to [get_ports $outputs] -startpoints_only -flat]]
  foreach pin $pins {
    set inst [$block findInst [get_property [get_property $pin instance] full_name]]
    if {$inst eq "NULL" || ![is_scan_flop $inst]} {
      continue
    }
    if {[dict exists $port_groups [$inst getName]] && [dict get $port_groups [$inst getName]] != $group} {
      error "[$inst getName] is a port register of groups [dict get $port_groups [$inst getName]] and $group"
    }
    dict set port_groups [$inst getName] $group
  }
}
foreach group {0 3} {
  puts "port registers kept in group $group: [llength [dict keys [dict filter $port_groups value $group]]]"
}

proc register_band {inst} {
  global port_groups
  if {[dict exists $port_groups [$inst getName]]} {
    return [dict get $port_groups [$inst getName]]
  }
  return [band_of [center_x $inst]]
}

# pieces
# a gate whose registers straddle a band edge goes whole to its main band if it is small,
# else it is cloned once for each band it reaches. A gate with port registers is cloned for
# every band that its registers take, and its pieces stay where they are put.
set clone_size 32
set pieces {}
foreach inst $direct {
  set movable [expr {![dict exists $port_groups [$inst getName]]}]
  lappend pieces [dict create band [register_band $inst] gate {} registers [list $inst] x [center_x $inst] movable $movable]
}
dict for {gate members} $gates {
  if {![llength $members]} {
    lappend pieces [dict create band [band_of [center_x $gate]] gate $gate registers {} x [center_x $gate] movable 0]
    continue
  }
  set split {}
  set ports 0
  foreach inst $members {
    dict lappend split [register_band $inst] $inst
    incr ports [dict exists $port_groups [$inst getName]]
  }
  set main_band [lindex [lsort -integer -decreasing -stride 2 -index 1 [dict map {band part} $split {llength $part}]] 0]
  if {!$ports && ([dict size $split] == 1 || [llength $members] < $clone_size)} {
    set x [expr {[tcl::mathop::+ {*}[lmap inst $members {center_x $inst}]] / [llength $members]}]
    lappend pieces [dict create band $main_band gate $gate registers $members x $x movable 1]
  } elseif {[dict size $split] == 1} {
    set x [expr {[tcl::mathop::+ {*}[lmap inst $members {center_x $inst}]] / [llength $members]}]
    lappend pieces [dict create band $main_band gate $gate registers $members x $x movable 0]
  } else {
    dict for {band part} $split {
      set x [expr {[tcl::mathop::+ {*}[lmap inst $part {center_x $inst}]] / [llength $part]}]
      lappend pieces [dict create band $band gate $gate registers $part x $x movable 0 clone [expr {$band != $main_band}]]
    }
  }
}

# balance
set counts {0 0 0 0}
foreach piece $pieces {
  lset counts [dict get $piece band] [expr {[lindex $counts [dict get $piece band]] + [llength [dict get $piece registers]]}]
}
for {set edge 0} {$edge < 3} {incr edge} {
  set target [expr {($edge + 1) * $total / 4}]
  while {1} {
    set west [tcl::mathop::+ {*}[lrange $counts 0 $edge]]
    if {$west == $target} {
      break
    }
    set from [expr {$west > $target ? $edge : $edge + 1}]
    set to [expr {$west > $target ? $edge + 1 : $edge}]
    set room [expr {abs($west - $target)}]
    set best -1
    set index 0
    foreach piece $pieces {
      if {[dict get $piece movable] && [dict get $piece band] == $from && [llength [dict get $piece registers]] <= $room} {
        set x [dict get $piece x]
        if {$best < 0 || ($from == $edge ? $x > $best_x : $x < $best_x)} {
          set best $index
          set best_x $x
        }
      }
      incr index
    }
    if {$best < 0} {
      break
    }
    set size [llength [dict get [lindex $pieces $best] registers]]
    lset pieces $best [dict replace [lindex $pieces $best] band $to]
    lset counts $from [expr {[lindex $counts $from] - $size}]
    lset counts $to [expr {[lindex $counts $to] + $size}]
  }
}
puts "band edges [lmap edge $edges {expr {$edge / 1000.0}}] um, registers per group $counts"
foreach piece $pieces {
  foreach inst [dict get $piece registers] {
    if {[dict exists $port_groups [$inst getName]] && [dict get $port_groups [$inst getName]] != [dict get $piece band]} {
      error "port register [$inst getName] left group [dict get $port_groups [$inst getName]]"
    }
  }
}

# clock rewiring
set clones 0
foreach piece $pieces {
  set band [dict get $piece band]
  set gate [dict get $piece gate]
  set net [dict get $group_nets $band]
  if {$gate eq ""} {
    reconnect [[lindex [dict get $piece registers] 0] findITerm CLK] $net
  } elseif {![dict exists $piece clone] || ![dict get $piece clone]} {
    reconnect [$gate findITerm CLK] $net
  } else {
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_group$band"]
    set gated [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_group$band"]
    [$clone findITerm CLK] connect $net
    [$clone findITerm ENA] connect [[$gate findITerm ENA] getNet]
    [$clone findITerm SE] connect [[$gate findITerm SE] getNet]
    [$clone findITerm GCLK] connect $gated
    foreach inst [dict get $piece registers] {
      reconnect [$inst findITerm CLK] $gated
    }
    $clone setLocation [expr {int([dict get $piece x])}] [[$gate getBBox] yMin]
    $clone setPlacementStatus PLACED
    incr clones
  }
}

# spare flip-flops
# each spare register takes the clock of the band that it stands in, so that the tree builder
# puts it on a leaf of that group and the timer sees it clocked
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    [$inst findITerm CLK] connect [dict get $group_nets [band_of [center_x $inst]]]
    incr spare_flops
  }
}
puts "spare flip-flops on group clocks $spare_flops"

# block clock pins keep the group gate that synthesis gave them, because the SRAMs hold no scan
# state and a move to another gate's clock would change their inputs against the netlist
puts "block clock pins left on their gates [llength $macro_pins]"
puts "clock gates cloned $clones"

# group gates
# each group gate moves to the middle of its own registers, so that its tree spans one band and
# not the width of the die
set band_members {}
foreach piece $pieces {
  dict lappend band_members [dict get $piece band] {*}[dict get $piece registers]
}
dict for {group gate} $group_gates {
  set members [dict get $band_members $group]
  set x [expr {[tcl::mathop::+ {*}[lmap inst $members {center_x $inst}]] / [llength $members]}]
  set y [expr {[tcl::mathop::+ {*}[lmap inst $members {center_y $inst}]] / [llength $members]}]
  $gate setLocation $x $y
}

# chains
# each group's registers are cut into four slices from north to south, and each chain snakes
# through its slice in columns from west to east
set column_width [expr {10 * [$block getDbUnitsPerMicron]}]
set chains {}
for {set group 0} {$group < 4} {incr group} {
  set members [dict get $band_members $group]
  set members [lmap entry [lsort -integer -decreasing -index 0 [lmap inst $members {list [center_y $inst] $inst}]] {lindex $entry 1}]
  set west [tcl::mathfunc::min {*}[lmap inst $members {center_x $inst}]]
  for {set slice 0} {$slice < 4} {incr slice} {
    set part [lrange $members [expr {$slice * [llength $members] / 4}] [expr {($slice + 1) * [llength $members] / 4 - 1}]]
    set keyed {}
    foreach inst $part {
      set column [expr {([center_x $inst] - $west) / $column_width}]
      set y [center_y $inst]
      lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
    dict set chains [expr {4 * $group + $slice}] $order
  }
}

# stitching
set tie_cells {}
dict for {chain order} $chains {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  foreach iterm [$old getITerms] {
    lappend tie_cells [$iterm getInst]
  }
  odb::dbNet_destroy $old
}
foreach inst [lsort -unique $tie_cells] {
  odb::dbInst_destroy $inst
}

# chain file
file mkdir $::env(FINAL_DIR)
set out [open $::env(FINAL_DIR)/kochab_gmd.chains w]
puts $out "# chain group phase scan_in scan_out length inverting"
dict for {chain order} $chains {
  set length [llength $order]
  set group [expr {$chain / 4}]
  puts $out "chain $chain $group $group scan_in\[$chain\] scan_out\[$chain\] $length [expr {$length % 2}]"
}
puts $out "# chain position instance inverted"
dict for {chain order} $chains {
  set position 0
  foreach inst $order {
    incr position
    puts $out "cell $chain [expr {$position - 1}] [string map {\\ {}} [$inst getName]] [expr {$position % 2}]"
  }
}
close $out
puts "chain lengths [lmap {chain order} $chains {llength $order}]"

write_stage stitch
write_verilog -remove_cells {TAPCELL*} $build/stitch/kochab_gmd.v
