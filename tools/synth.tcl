lassign $argv top out_dir threads sdc
set rtl_files [lrange $argv 4 end]

set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

file mkdir $out_dir $out_dir/reports
set_thread_count $threads

# slow corner, three flavours, macros last because the first file sets the units
set libraries {}
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libraries {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib.gz]
  }
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $libraries
read_liberty [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_2048x39.lib]

read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x64.lef \
  $platform/lef/fakeram7_2048x39.lef]
flow_source $platform/setRC.tcl

# the small xp cells are barred as the platform does, to ease congestion. every flop needs a scan twin
# and no asynchronous pin, and scan flops and clock gates come only from the RTL and the scan step.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# registers keep their names and polarity so that the netlist can be proved against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# a configuration's defines, such as its lane count
set defines {}
if {[info exists env(SYNTH_DEFINES)]} {
  foreach define $env(SYNTH_DEFINES) {
    lappend defines -define $define
  }
}
read_rtl -top $top {*}$defines {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# the root mux, the group gates and the phase counter's clear flops are written as cells and must stay as written
set clock_cells [get_cells -quiet -hierarchical -filter {ref_name =~ ICG* || ref_name =~ AO22* || ref_name =~ DFFASRHQN*} *u_cell*]
lappend clock_cells {*}[get_cells -quiet -hierarchical *u_select_inv*]
if {[llength $clock_cells]} {
  set_dont_touch $clock_cells
}

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v

# reports
report_results > $out_dir/reports/results.txt
report_cell_usage > $out_dir/reports/cell_usage.txt
report_checks -path_count 4 > $out_dir/reports/worst_paths.txt
report_checks -path_count 1000 -format end > $out_dir/reports/endpoints.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_check_types > $out_dir/reports/design_rules.txt

# threshold flavours, from the cell name suffix
set count [dict create R 0 L 0 SL 0 macro 0]
set area [dict create R 0.0 L 0.0 SL 0.0 macro 0.0]
foreach cell [get_cells *] {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavour]} {
    set flavour macro
  }
  dict incr count $flavour
  dict set area $flavour [expr {[dict get $area $flavour] + [get_property $cell area]}]
}
set cells [expr {[dict get $count R] + [dict get $count L] + [dict get $count SL]}]
set report [open $out_dir/reports/flavours.txt w]
puts $report [format "%-8s %8s %7s %12s" flavour cells share area_um2]
foreach flavour {R L SL} {
  set share [expr {$cells ? 100.0 * [dict get $count $flavour] / $cells : 0.0}]
  puts $report [format "%-8s %8d %6.1f%% %12.1f" $flavour [dict get $count $flavour] $share [dict get $area $flavour]]
}
puts $report [format "%-8s %8d %7s %12.1f" macro [dict get $count macro] "" [dict get $area macro]]
puts $report [format "%-8s %8d %7s %12.1f" cells $cells "" [expr {[dict get $area R] + [dict get $area L] + [dict get $area SL]}]]
close $report
