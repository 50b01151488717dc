set handoff $::env(HANDOFF_DIR)
set design $::env(HANDOFF_NAME)

read_db $::env(HANDOFF_FROM)/kochab_gmd.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  global micron
  set text [format %.4f [expr {$value / double($micron)}]]
  return [string trimright [string trimright $text 0] .]
}

proc rect {box} {
  return "RECT [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
}

# supply straps
# the chip connects to the M8 and M9 straps of the grid, so those are the supply pins
set top_layers {M8 M9}
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      switch [[$box getTechLayer] getName] {
        M8 { dict lappend straps $net [list M8 [$box yMin] $box] }
        M9 { dict lappend straps $net [list M9 [$box xMin] $box] }
      }
    }
  }
  foreach layer $top_layers {
    if {[lsearch -index 0 [dict get $straps $net] $layer] < 0} {
      error "$net has no strap on $layer"
    }
  }
}

# abstract
set lef [open $handoff/$design.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "UNITS\n  DATABASE MICRONS $micron ;\nEND UNITS\n"
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"

set signal_pins 0
set bterms [lmap bterm [$block getBTerms] {list [$bterm getName] $bterm}]
foreach entry [lsort -dictionary -index 0 $bterms] {
  lassign $entry name bterm
  if {$name in {VDD VSS}} {
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] $box]
    }
  }
  if {![llength $shapes]} {
    error "pin $name has no shape"
  }
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE SIGNAL ;"
  puts $lef "    PORT"
  foreach shape $shapes {
    lassign $shape layer box
    puts $lef "      LAYER $layer ;\n        [rect $box]"
  }
  puts $lef "    END\n  END $name"
  incr signal_pins
}

foreach {net use} {VDD POWER VSS GROUND} {
  puts $lef "  PIN $net"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  foreach layer $top_layers {
    puts $lef "      LAYER $layer ;"
    foreach strap [lsort -integer -index 1 [lsearch -all -inline -index 0 [dict get $straps $net] $layer]] {
      puts $lef "        [rect [lindex $strap 2]]"
    }
  }
  puts $lef "    END\n  END $net"
}

# signals may use M1 to M7 anywhere inside the outline
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  puts $lef "    LAYER $layer ;\n      [rect $die]"
}
puts $lef "  END\nEND $design\n\nEND LIBRARY"
close $lef

# bump sites
# bumps alternate VDD and VSS on a 50 um checkerboard centred on the die, with every 16 um landing
# pad inside it, by the same arithmetic as the grid step
set bump_pitch 50.0
set pad_size 16.0
set die_width [expr {[$die dx] / double($micron)}]
set die_height [expr {[$die dy] / double($micron)}]
set bump_columns [expr {int(($die_width - $pad_size) / $bump_pitch) + 1}]
set bump_rows [expr {int(($die_height - $pad_size) / $bump_pitch) + 1}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]

# each pad must sit over exactly two M9 straps of its own net, across their whole width and
# along the whole pad, or the arithmetic has drifted from the grid
set bumps [open $handoff/$design.bumps w]
puts $bumps "# net x_um y_um pad_um (centre and side of the landing pad)"
for {set row 0} {$row < $bump_rows} {incr row} {
  for {set column 0} {$column < $bump_columns} {incr column} {
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set left [expr {round(($x - $pad_size / 2) * $micron)}]
    set right [expr {round(($x + $pad_size / 2) * $micron)}]
    set bottom [expr {round(($y - $pad_size / 2) * $micron)}]
    set top [expr {round(($y + $pad_size / 2) * $micron)}]
    set under 0
    foreach strap [dict get $straps $net] {
      lassign $strap layer position box
      if {$layer eq "M9" && [$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] <= $bottom && [$box yMax] >= $top} {
        incr under
      }
    }
    if {$under != 2} {
      error "$net bump at ($x, $y) lies over $under M9 straps of $net, not 2"
    }
    puts $bumps [format "%s %.3f %.3f %.3f" $net $x $y $pad_size]
  }
}
close $bumps

# netlist with supplies
write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER* DECAP*} $handoff/$design.v

# the database keeps the top module's name, so the written module takes the view's name here
set module [$block getName]
if {$module ne $design} {
  set channel [open $handoff/$design.v]
  set text [read $channel]
  close $channel
  if {![regsub -line "^module $module \\(" $text "module $design (" text]} {
    error "the netlist has no module $module"
  }
  set channel [open $handoff/$design.v w]
  puts -nonewline $channel $text
  close $channel
}

puts "$design: $signal_pins signal pins, [llength [dict get $straps VDD]] VDD and\
  [llength [dict get $straps VSS]] VSS straps, $bump_columns x $bump_rows bumps"
