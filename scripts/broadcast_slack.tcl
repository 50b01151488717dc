source $::env(TRACE_SETTINGS)
read_stage place
read_sdc $::env(FLOW_SDC)
set_layer_values
estimate_parasitics -placement

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# row register of the fetch
set rows {}
foreach inst [$block getInsts] {
  if {[string match "u_predict_front.u_fetch.row_pixels*" [$inst getName]]} {
    lappend rows [get_cells [string map {\\ {}} [$inst getName]]]
  }
}
if {![llength $rows]} {
  error "no row register found"
}
puts "row register: [llength $rows] flops"

# worst setup into the register and out of it, at the slow corner on placement estimates
foreach {direction option} {into -to out_of -from} {
  set paths [find_timing_paths $option $rows -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no path $direction the row register"
  }
  set path [lindex $paths 0]
  puts [format "%s the row register: %.1f ps, %s to %s" $direction [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# where the placer put each lane and the fetch: x of the 10th and 90th percentile of their registers,
# which alone keep their unit in their names
foreach {name pattern} {fetch u_predict_front.u_fetch.* lane0 g_lane?0?.* lane1 g_lane?1?.* lane2 g_lane?2?.* lane3 g_lane?3?.*} {
  set xs {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend xs [expr {[[$inst getBBox] xMin] / $micron}]
    }
  }
  if {![llength $xs]} {
    continue
  }
  set xs [lsort -real $xs]
  set count [llength $xs]
  puts [format "%-6s %6d registers, x %.1f to %.1f um" $name $count [lindex $xs [expr {$count / 10}]] [lindex $xs [expr {9 * $count / 10}]]]
}
