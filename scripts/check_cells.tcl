set platform $::env(PLATFORM_DIR)
set failures 0

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_2048x39} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_FINAL_DEF)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# logic cells by flavour, and the hold buffers that timing repair names hold*
# taps, decaps and fillers hold no logic and are left out of both shares
set cells 0
set slvt 0
set cell_area 0.0
set hold_area 0.0
set hold_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  }
}

if {$cells == 0} {
  puts "FAIL no logic cells in $::env(CHECK_FINAL_DEF)"
  exit 1
}

set slvt_share [expr {100.0 * $slvt / $cells}]
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set line [format "SLVT %d of %d cells, %.1f%% (at most 25%%)" $slvt $cells $slvt_share]
if {$slvt_share > 25.0} {
  puts "FAIL $line"
  incr failures
} else {
  puts "pass $line"
}
set line [format "hold buffers %d, %.1f of %.1f um2, %.2f%% (under 7%%)" $hold_buffers $hold_area $cell_area $hold_share]
if {$hold_share >= 7.0} {
  puts "FAIL $line"
  incr failures
} else {
  puts "pass $line"
}

if {$failures} {
  puts "check_cells: $failures failed"
  exit 1
}
puts "check_cells: all passed"
