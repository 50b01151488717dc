# layout and shift constraints, loaded as the hand-off loads them for its references
source flow/handoff_references.tcl

# group clock arrival at its reference register, and the scan_out changes of its chains,
# both counted from the scan_clk edge at the pin that shifts the group
set out [open $::env(SCAN_TIMES) w]
puts $out "# group corner clock_arrival_ps scan_out_earliest_ps scan_out_latest_ps"
for {set group 0} {$group < 4} {incr group} {
  set clock scan_group$group
  set words [dict get $asked $clock]
  set pin [lindex $words [lsearch $words -reference_pin]+1]
  set edge [expr {2500.0 * $group}]
  set arrival [expr {[get_property $pin arrival_max_rise] - $edge}]
  set earliest {}
  set latest {}
  for {set chain [expr {4 * $group}]} {$chain < 4 * $group + 4} {incr chain} {
    foreach {side name} {min earliest max latest} {
      set end [lindex [find_timing_paths -to [get_ports "scan_out\[$chain\]"] -path_delay $side -group_path_count 1] 0]
      set point [lindex [get_property $end points] end]
      lappend $name [expr {[get_property $point arrival] - $edge}]
    }
  }
  puts $out [format "%d %s %.1f %.1f %.1f" $group $corner $arrival [tcl::mathfunc::min {*}$earliest] [tcl::mathfunc::max {*}$latest]]
}
close $out
