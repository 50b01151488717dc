set view $::env(READBACK_SPARES)

foreach lef $::env(READBACK_KIT_LEFS) {
  read_lef $lef
}
read_def $::env(READBACK_LAYOUT)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set orientations {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
set faults {}

# every listed spare where the layout has it
set listed {}
set channel [open $view]
while {[gets $channel line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 2]] || ![string is double -strict [lindex $fields 3]]} {
    close $channel
    error "unreadable line in $view: $line"
  }
  lassign $fields name cell x y orientation
  if {[dict exists $listed $name]} {
    lappend faults "$name is listed twice"
  }
  dict set listed $name 1
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "$name is not in the layout"
    continue
  }
  if {[[$inst getMaster] getName] ne $cell} {
    lappend faults "$name is a [[$inst getMaster] getName] in the layout and a $cell in the list"
  }
  lassign [$inst getLocation] inst_x inst_y
  if {$inst_x != round($x * $micron) || $inst_y != round($y * $micron)} {
    lappend faults [format "%s is at (%.4f, %.4f) um in the layout and at (%s, %s) in the list" \
      $name [expr {$inst_x / $micron}] [expr {$inst_y / $micron}] $x $y]
  }
  if {[dict get $orientations [$inst getOrient]] ne $orientation} {
    lappend faults "$name is [dict get $orientations [$inst getOrient]] in the layout and $orientation in the list"
  }
}
close $channel

# every spare of the layout listed
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spares
    if {![dict exists $listed [$inst getName]]} {
      lappend faults "[$inst getName] is not listed"
    }
  }
}
if {$spares == 0} {
  lappend faults "the layout has no spare cells"
}

foreach fault $faults {
  puts $fault
}
if {[llength $faults]} {
  error "the spare-cell list does not match the layout"
}
puts "spare-cell list and layout agree: $spares spare cells"
