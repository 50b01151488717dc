source [file join [file dirname [info script]] readback_netlist.tcl]

puts "reading [file tail $::env(READBACK_SDC)]"
read_sdc $::env(READBACK_SDC)
report_clock_properties
puts "[file tail $::env(READBACK_SDC)] read on the netlist, clocks [lmap clock [all_clocks] {get_name $clock}]"
