source [file join [file dirname [info script]] readback_netlist.tcl]
source [file join [file dirname [info script]] port_slack.tcl]

set corner $::env(READBACK_CORNER)
set sdc_name [file tail $::env(READBACK_SDC)]

# the hand-off SDC must stand alone, so a source line in it is an error
proc source {args} {
  error "the SDC sources $args"
}
puts "reading $sdc_name at the $corner corner"
read_sdc $::env(READBACK_SDC)

# the timer takes the parasitics of any design name, so the header is compared here
set channel [open $::env(READBACK_SPEF)]
set header [read $channel 4096]
close $channel
if {![regexp -line {^\*DESIGN "([^"]*)"$} $header - spef_design] || $spef_design ne $design} {
  error "[file tail $::env(READBACK_SPEF)] does not name the design $design"
}
read_spef $::env(READBACK_SPEF)
report_clock_properties

# port slack against the sign-off constraints on the same layout
set signoff {}
set channel [open $::env(READBACK_SIGNOFF)]
foreach line [split [read $channel] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "slack"} {
    dict set signoff [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]
  }
}
close $channel
if {[dict size $signoff] == 0} {
  error "$::env(READBACK_SIGNOFF) holds no sign-off slack"
}

set faults 0
puts [format "%-6s %-6s %-6s %12s %12s" group check corner sign-off hand-off]
foreach row [port_slacks] {
  lassign $row group check slack
  set expected [dict get $signoff $group $check]
  set agree [expr {$slack eq "none" || $expected eq "none" ? $slack eq $expected : abs($slack - $expected) <= 1.0}]
  puts [format "%-6s %-6s %-6s %12s %12s%s" $group $check $corner $expected $slack [expr {$agree ? "" : "  differs"}]]
  incr faults [expr {!$agree}]
}
if {$faults} {
  error "$faults port group slacks of $sdc_name differ from sign-off's by more than 1 ps"
}
puts "$sdc_name read on the netlist at the $corner corner, clocks [lmap clock [all_clocks] {get_name $clock}], port slack as at sign-off"
