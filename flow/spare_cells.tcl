source [file join [file dirname [info script]] settings.tcl]

read_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# island grid
set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / ($spare_island_pitch * $micron)))}]
set rows [expr {int(ceil(([$core yMax] - [$core yMin]) / ($spare_island_pitch * $micron)))}]
set pitch_x [expr {double([$core xMax] - [$core xMin]) / $columns}]
set pitch_y [expr {double([$core yMax] - [$core yMin]) / $rows}]

# row pieces and what already stands in them
set pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend pieces [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth] [$box xMin]]
}
set occupied {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# keep-outs
# the channel mouths stay free for the bank buses, the macros' pin faces for their wires and the
# clock inputs' corner for the root
set keep_outs {}
set grow [expr {int($spare_macro_clearance * $micron)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lappend keep_outs [list [expr {[tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 0}]] - $grow}] \
    [expr {[tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]] - $grow}] \
    [expr {[tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]] + $grow}] \
    [expr {[tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 3}]] + $grow}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set grow [expr {int($spare_keep_out * $micron)}]
  lappend keep_outs [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
foreach port {clk scan_clk} {
  foreach pin [[$block findBTerm $port] getBPins] {
    set box [$pin getBBox]
    set reach [expr {int($spare_clock_clearance * $micron)}]
    lappend keep_outs [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
}

proc kept_out {x0 y0 x1 y1} {
  foreach box $::keep_outs {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

proc free_at {y x0 x1} {
  if {[dict exists $::occupied $y]} {
    foreach span [dict get $::occupied $y] {
      if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
        return [lindex $span 1]
      }
    }
  }
  return -1
}

# island mix
set kinds {}
foreach {kind master count} $spare_mix {
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "spare cell $master is not in the library"
  }
  lappend kinds $kind $cell $count
}

# islands
# each island stands on the row piece nearest its grid point, and its cells fill the rows
# nearest that point within a strip of spare_island_width, or of the piece where it is narrower
set plan {}
set islands 0
set island_width [expr {int($spare_island_width * $micron)}]
set narrowest [expr {int($spare_island_min_width * $micron)}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set gx0 [expr {[$core xMin] + $column * $pitch_x}]
    set gy0 [expr {[$core yMin] + $row * $pitch_y}]
    set gx1 [expr {$gx0 + $pitch_x}]
    set gy1 [expr {$gy0 + $pitch_y}]
    set cx [expr {($gx0 + $gx1) / 2}]
    set cy [expr {($gy0 + $gy1) / 2}]

    # anchor
    set best {}
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      if {$y0 < $gy0 || $y1 > $gy1 || $x1 <= $gx0 || $x0 >= $gx1} {
        continue
      }
      set width [expr {min($island_width, $x1 - $x0)}]
      set x [expr {max($x0 + $width / 2, min($x1 - $width / 2, max($gx0, min($gx1, $cx))))}]
      if {$width < $narrowest || [kept_out [expr {$x - $width / 2}] $y0 [expr {$x + $width / 2}] $y1]} {
        continue
      }
      set distance [expr {abs($x - $cx) + abs(($y0 + $y1) / 2.0 - $cy)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $x [expr {($y0 + $y1) / 2.0}] $width]
      }
    }
    if {![llength $best]} {
      continue
    }
    lassign $best -> ax ay width
    set island "r${row}c${column}"

    # rows nearest the anchor
    set candidates {}
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      set left [expr {max($x0, int($ax - $width / 2))}]
      set right [expr {min($x1, int($ax + $width / 2))}]
      if {$right - $left < $width * 0.9 || [kept_out $left $y0 $right $y1] || $y0 < $gy0 || $y1 > $gy1} {
        continue
      }
      lappend candidates [list [expr {abs(($y0 + $y1) / 2.0 - $ay)}] $piece $left $right]
    }
    set candidates [lsort -real -index 0 $candidates]

    set cells {}
    foreach {kind cell count} $kinds {
      for {set index 0} {$index < $count} {incr index} {
        lappend cells [list spare_${island}_${kind}_$index $cell $kind]
      }
    }
    set placed {}
    foreach candidate $candidates {
      lassign $candidate -> piece left right
      lassign $piece x0 y0 x1 y1 orient site origin
      set x [expr {$origin + $site * int(ceil(double($left - $origin) / $site))}]
      while {[llength $cells]} {
        lassign [lindex $cells 0] name cell kind
        set end [expr {$x + [$cell getWidth]}]
        if {$end > $right} {
          break
        }
        set blocked [free_at $y0 $x $end]
        if {$blocked >= 0} {
          set x [expr {$origin + $site * int(ceil(double($blocked - $origin) / $site))}]
          continue
        }
        set inst [odb::dbInst_create $block $cell $name]
        $inst setOrient $orient
        $inst setLocation $x $y0
        $inst setPlacementStatus FIRM
        dict lappend occupied $y0 [list $x $end]
        lappend placed [list $inst $kind]
        set cells [lrange $cells 1 end]
        set x $end
      }
      if {![llength $cells]} {
        break
      }
    }
    if {[llength $cells]} {
      error "island $island has no room for [llength $cells] cells"
    }

    # ties and clocks
    # every input is held low and the flip-flops' set and reset high; the clock pins join their
    # group's clock when the chains are stitched
    set low [odb::dbNet_create $block spare_${island}_low]
    set high [odb::dbNet_create $block spare_${island}_high]
    foreach entry $placed {
      lassign $entry inst kind
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        if {$kind eq "tielo" && [$iterm isOutputSignal]} {
          $iterm connect $low
        } elseif {$kind eq "tiehi" && [$iterm isOutputSignal]} {
          $iterm connect $high
        } elseif {$pin in {SETN RESETN}} {
          $iterm connect $high
        } elseif {[$iterm isInputSignal] && $pin ne "CLK"} {
          $iterm connect $low
        }
      }
      set box [$inst getBBox]
      lappend plan [list [$inst getName] [[$inst getMaster] getName] [format %.3f [expr {double([$box xMin]) / $micron}]] \
        [format %.3f [expr {double([$box yMin]) / $micron}]] [$inst getOrient] $island $kind]
    }

    # the resizer leaves them alone, but for the flip-flops, whose clock pins the chain stitch
    # and the tree builder connect
    foreach entry $placed {
      lassign $entry inst kind
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    incr islands
  }
}

# plan
file mkdir $build/spare
set out [open $build/spare/spare_cells.tsv w]
puts $out "# instance\tcell\tx_um\ty_um\torientation\tisland\tkind"
foreach entry $plan {
  puts $out [join $entry \t]
}
close $out
puts "spare islands $islands on a grid of $columns x $rows, spare cells [llength $plan]"

write_stage spare
