set platform $::env(PLATFORM_DIR)
set damage $::env(DAMAGE)
set out_dir $::env(DAMAGE_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_2048x39} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DAMAGE_FROM)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc first_spare {kind} {
  global block
  set names {}
  foreach inst [$block getInsts] {
    if {[regexp "^spare_r\\d+c\\d+_${kind}_\\d+\$" [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {![llength $names]} {
    error "no spare $kind to damage"
  }
  return [$block findInst [lindex [lsort -dictionary $names] 0]]
}

# each damage leaves the faults that the check must name
set expected {}
switch $damage {
  moved {
    set inst [first_spare nand2]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 2 * $micron}] $y
    $inst setPlacementStatus FIRM
    lappend expected "[$inst getName] moved"
    set inst [first_spare nor2]
    set iterm [$inst findITerm A]
    $iterm disconnect
    lappend expected "[$inst getName]/A is not connected"
  }
  removed {
    set inst [first_spare dff]
    lappend expected "[$inst getName] of the plan is missing"
    odb::dbInst_destroy $inst
  }
  default {
    error "unknown damage $damage"
  }
}

write_def $out_dir/$damage.def
set channel [open $out_dir/$damage.expected w]
puts $channel [join $expected \n]
close $channel
puts "damage $damage: [join $expected {, }]"
