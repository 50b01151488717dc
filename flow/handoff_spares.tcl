read_db $::env(HANDOFF_FROM)/kochab_gmd.odb
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# DEF's names for the orientations
set orientations {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares [$inst getName]
  }
}

set out [open $::env(HANDOFF_SPARES) w]
puts $out "# instance\tcell\tx_um\ty_um\torientation"
foreach name [lsort -dictionary $spares] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $out [join [list $name [[$inst getMaster] getName] [format %.4f [expr {$x / $micron}]] \
    [format %.4f [expr {$y / $micron}]] [dict get $orientations [$inst getOrient]]] \t]
}
close $out
puts "spare cells listed: [llength $spares]"
