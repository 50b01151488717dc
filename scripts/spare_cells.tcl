set platform $::env(PLATFORM_DIR)
set layout $::env(SPARE_DEF)
set plan_file $::env(SPARE_PLAN)
set chain_file $::env(SPARE_CHAINS)

# every placed cell must lie within this distance of an island centre
set reach 40.0
set kinds {nand2 nand3 nor2 nor3 aoi22 oai22 xor2 inv invs buf bufs dff tielo tiehi}
set kind_masters {
  nand2 NAND2* nand3 NAND3* nor2 NOR2* nor3 NOR3* aoi22 AOI22* oai22 OAI22* xor2 XOR2*
  inv INV* invs INV* buf BUF* bufs BUF* dff DFF* tielo TIELO* tiehi TIEHI*
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_2048x39} {
  read_lef $platform/lef/$macro.lef
}
read_def $layout

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set faults {}

proc fault {text} {
  global faults
  lappend faults $text
}

proc center {inst} {
  global micron
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

# spares in the layout
set spares {}
set islands {}
set island_kinds {}
set logic_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {![string match spare_* $name]} {
    lappend logic_cells $inst
    continue
  }
  if {![regexp {^spare_(r\d+c\d+)_([a-z0-9]+)_\d+$} $name -> island kind] || $kind ni $kinds} {
    fault "$name is not named spare_<island>_<kind>_<n>"
    continue
  }
  if {![string match [dict get $kind_masters $kind] [$master getName]]} {
    fault "$name is a [$master getName], which is no $kind"
  }
  dict set spares $name $inst
  dict lappend islands $island $inst
  dict set island_kinds $island $kind 1
}
if {[dict size $spares] == 0} {
  fault "no spare cells in $layout"
}

# planned spares
if {![file exists $plan_file]} {
  fault "no spare plan $plan_file"
} else {
  set planned {}
  set columns {}
  # orientations by the database's names or DEF's
  set orientations {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
  set channel [open $plan_file]
  while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [split [string trim $line] " \t"]
    set fields [lsearch -all -inline -not -exact $fields {}]

    # columns by the names of the header line
    if {[string match #* $line]} {
      if {![llength $columns]} {
        set names [split [string trim [string range $line 1 end]] " \t"]
        set names [lsearch -all -inline -not -exact $names {}]
        foreach column {instance x_um y_um island} {
          if {$column ni $names} {
            close $channel
            error "the header of $plan_file has no column $column"
          }
        }
        set columns $names
      }
      continue
    }
    if {![llength $columns] || [llength $fields] != [llength $columns]} {
      close $channel
      error "unreadable line in $plan_file: $line"
    }
    set row {}
    foreach column $columns value $fields {
      dict set row $column $value
    }
    set x [dict get $row x_um]
    set y [dict get $row y_um]
    if {![string is double -strict $x] || ![string is double -strict $y]} {
      close $channel
      error "unreadable line in $plan_file: $line"
    }
    set name [dict get $row instance]
    set island [dict get $row island]
    set cell [expr {[dict exists $row cell] ? [dict get $row cell] : [dict get $row master]}]
    dict set planned $name 1
    if {![dict exists $spares $name]} {
      fault "$name of the plan is missing"
      continue
    }
    set inst [dict get $spares $name]
    if {[[$inst getMaster] getName] ne $cell} {
      fault "$name is a [[$inst getMaster] getName], planned as $cell"
    }
    lassign [$inst getLocation] inst_x inst_y
    if {abs($inst_x - round($x * $micron)) > 1 || abs($inst_y - round($y * $micron)) > 1} {
      fault [format "%s moved to (%.3f, %.3f) um from (%.3f, %.3f)" $name [expr {$inst_x / $micron}] [expr {$inst_y / $micron}] $x $y]
    }
    set orient [$inst getOrient]
    if {[dict exists $row orientation] && [dict get $row orientation] ni [list $orient [dict get $orientations $orient]]} {
      fault "$name is $orient, planned [dict get $row orientation]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fault "$name is [$inst getPlacementStatus], not FIXED"
    }
    if {![string match spare_${island}_* $name]} {
      fault "$name is planned in island $island"
    }
    if {[dict exists $row kind] && ![string match spare_${island}_[dict get $row kind]_* $name]} {
      fault "$name is planned as a [dict get $row kind]"
    }
  }
  close $channel
  if {[dict size $planned] == 0} {
    fault "the spare plan $plan_file lists no spares"
  }
  foreach name [lsort -dictionary [dict keys $spares]] {
    if {![dict exists $planned $name]} {
      fault "$name is not in the plan"
    }
  }
}

# a complete mix in every island
dict for {island members} $islands {
  foreach kind $kinds {
    if {![dict exists $island_kinds $island $kind]} {
      fault "island $island has no $kind"
    }
  }
}

# scan group bands from the chain file
set bands {}
if {![file exists $chain_file]} {
  fault "no chain file $chain_file"
} else {
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict set scan_flops [string map {\\ {}} [$inst getName]] $inst
    }
  }
  set chain_groups {}
  set channel [open $chain_file]
  while {[gets $channel line] >= 0} {
    switch -- [lindex $line 0] {
      chain {
        dict set chain_groups [lindex $line 1] [lindex $line 2]
      }
      cell {
        set name [lindex $line 3]
        if {[string match spare_* $name]} {
          fault "spare $name is in chain [lindex $line 1]"
          continue
        }
        if {![dict exists $scan_flops $name]} {
          close $channel
          error "chain member $name is not a scan flop of $layout"
        }
        set group [dict get $chain_groups [lindex $line 1]]
        set x [lindex [center [dict get $scan_flops $name]] 0]
        if {![dict exists $bands $group]} {
          dict set bands $group [list $x $x]
        }
        lassign [dict get $bands $group] west east
        dict set bands $group [list [expr {min($west, $x)}] [expr {max($east, $x)}]]
      }
      default {
        if {![string match #* $line]} {
          close $channel
          error "unreadable line in $chain_file: $line"
        }
      }
    }
  }
  close $channel
  if {[dict size $bands] == 0} {
    fault "the chain file $chain_file lists no registers"
  }
}

# walks up the clock tree through buffers and inverters to a group gate
proc clock_group {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "no cell driving [$net getName]"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      if {[regexp {clock_control\.g_group\\?\[(\d+)} [$driver getName] -> group]} {
        return $group
      }
      return "clock gate [$driver getName]"
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return "[$driver getName] ($master)"
    }
    set net {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq ""} {
      return "[$driver getName] with its input open"
    }
  }
  return "a tree deeper than 64 cells"
}

# An island on a band edge may take either group, so a group within 10 um of the nearest band
# is accepted.
proc nearest_groups {x} {
  global bands
  set distances {}
  dict for {group range} $bands {
    lassign $range west east
    dict set distances $group [expr {$x < $west ? $west - $x : ($x > $east ? $x - $east : 0.0)}]
  }
  set closest [tcl::mathfunc::min {*}[dict values $distances]]
  return [dict keys [dict filter $distances script {group distance} {expr {$distance <= $closest + 10.0}}]]
}

# pins
# gate and flip-flop inputs on the island's tie-low net, set and reset on its tie-high net, clock
# pins on a tree net of the nearest group, outputs open, and tie nets serving only their island
set clocked {}
dict for {island members} $islands {
  set tie_low {}
  set tie_high {}
  foreach inst $members {
    regexp {^spare_[^_]+_([a-z0-9]+)_} [$inst getName] -> kind
    if {$kind in {tielo tiehi}} {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        if {$kind eq "tielo"} {
          dict set tie_low [[$iterm getNet] getName] 1
        } else {
          dict set tie_high [[$iterm getNet] getName] 1
        }
      }
    }
  }
  foreach inst $members {
    set name [$inst getName]
    regexp {^spare_[^_]+_([a-z0-9]+)_} $name -> kind
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$kind in {tielo tiehi}} {
          if {$net eq "NULL"} {
            fault "$name/$pin is open"
            continue
          }
          if {[llength [$net getBTerms]]} {
            fault "$name/$pin drives a port"
          }
          foreach sink [$net getITerms] {
            set sink_name [[$sink getInst] getName]
            if {$sink ne $iterm && ![string match spare_${island}_* $sink_name]} {
              fault "$name/$pin drives $sink_name/[[$sink getMTerm] getName] outside its island"
            }
          }
        } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
          fault "$name/$pin drives [$net getName]"
        }
        continue
      }
      if {$net eq "NULL"} {
        fault "$name/$pin is not connected"
        continue
      }
      if {$kind eq "dff" && $pin eq "CLK"} {
        set group [clock_group $net]
        if {![string is integer -strict $group]} {
          fault "$name/CLK is clocked by $group, not by a group tree"
        } elseif {[dict size $bands] && $group ni [nearest_groups [lindex [center $inst] 0]]} {
          fault "$name/CLK is on group $group, not on the nearest group [join [nearest_groups [lindex [center $inst] 0]] { or }]"
        } else {
          dict incr clocked $group
        }
      } elseif {$kind eq "dff" && $pin in {SETN RESETN}} {
        if {![dict exists $tie_high [$net getName]]} {
          fault "$name/$pin is on [$net getName], not on the tie-high net of island $island"
        }
      } elseif {![dict exists $tie_low [$net getName]]} {
        fault "$name/$pin is on [$net getName], not on the tie-low net of island $island"
      }
    }
  }
}

# distance to the nearest island
proc farthest_cell {cells centers} {
  set worst 0.0
  set worst_cell ""
  foreach inst $cells {
    lassign [center $inst] x y
    set nearest Inf
    foreach {center_x center_y} $centers {
      set distance [expr {hypot($x - $center_x, $y - $center_y)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell $inst
    }
  }
  return [list $worst $worst_cell]
}

set centers {}
puts "island   x_um     y_um   cells"
foreach island [lsort -dictionary [dict keys $islands]] {
  set members [dict get $islands $island]
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  lappend centers $x $y
  puts [format "%-6s %8.2f %8.2f %5d" $island $x $y [llength $members]]
}

# counts
set counts {}
foreach name [dict keys $spares] {
  regexp {^spare_[^_]+_([a-z0-9]+)_} $name -> kind
  dict incr counts $kind
}
puts "spares by kind: [join [lmap kind $kinds {format %s=%d $kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]}] {, }]"
set placed [expr {[llength $logic_cells] + [dict size $spares]}]
puts [format "spares %d in %d islands, %.2f%% of %d placed cells" [dict size $spares] [dict size $islands] \
  [expr {100.0 * [dict size $spares] / $placed}] $placed]
if {[dict size $clocked]} {
  puts "spare flip-flops by clock group: [join [lmap group [lsort -integer [dict keys $clocked]] {format %s=%d $group [dict get $clocked $group]}] {, }]"
}

if {[llength $centers]} {
  lassign [farthest_cell $logic_cells $centers] worst worst_cell
  lassign [center $worst_cell] x y
  set line [format "farthest cell from an island %.2f um (at most %.1f um): %s at (%.2f, %.2f) um" $worst $reach [$worst_cell getName] $x $y]
  if {$worst > $reach} {
    fault $line
  } else {
    puts "pass $line"
  }
}

foreach line $faults {
  puts "FAIL $line"
}
if {[llength $faults]} {
  puts "spare_cells: [llength $faults] failed"
  exit 1
}
puts "spare_cells: all passed"
