set design $::env(READBACK_DESIGN)

# no Liberty is read here, so every kit cell would report that it has none
suppress_message ORD 2011

foreach lef $::env(READBACK_KIT_LEFS) {
  read_lef $lef
}
read_lef $::env(READBACK_LEF)
read_verilog $::env(READBACK_NETLIST)
link_design $design

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "the abstract has no macro $design"
}
set faults {}

# pins against ports
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [$bterm getIoType]
}
set pins {}
foreach mterm [$master getMTerms] {
  dict set pins [$mterm getName] [$mterm getIoType]
}
foreach name [lsort -dictionary [dict keys $ports]] {
  if {![dict exists $pins $name]} {
    lappend faults "port $name of the netlist has no pin in the abstract"
  } elseif {[dict get $pins $name] ne [dict get $ports $name]} {
    lappend faults "$name is [dict get $ports $name] in the netlist and [dict get $pins $name] in the abstract"
  }
}
foreach name [lsort -dictionary [dict keys $pins]] {
  if {![dict exists $ports $name]} {
    lappend faults "pin $name of the abstract is no port of the netlist"
  }
}

# signal pins on the outline, below M8
set width [$master getWidth]
set height [$master getHeight]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
        lappend faults "pin [$mterm getName] is on $layer"
      }
      if {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height} {
        lappend faults "pin [$mterm getName] does not reach the outline"
      }
    }
  }
}

# supply straps
foreach {net type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL"} {
    continue
  }
  if {[$mterm getSigType] ne $type} {
    lappend faults "$net is [$mterm getSigType], not $type"
  }
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr layers [[$box getTechLayer] getName]
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $layers $layer]} {
      lappend faults "$net has no shape on $layer"
    }
  }
  puts "$net straps: $layers"
}

# obstructions
set covered {}
foreach box [$master getObstructions] {
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend covered [[$box getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $covered} {
    lappend faults "the outline is not obstructed on $layer"
  }
}

foreach fault $faults {
  puts $fault
}
if {[llength $faults]} {
  error "the abstract does not match the netlist"
}
puts "abstract and netlist agree: [dict size $pins] pins, [llength [$block getInsts]] instances linked"
