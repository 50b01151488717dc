# settings.tcl sets the layout's thread count, a command that the timing tool alone does not have
if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {}
}
source [file join [file dirname [info script]] settings.tcl]

# the kit's slow libraries time some groups from output ports (1212), and the SRAM Liberty has no
# supply pins for the netlist's VDD and VSS (201), which the abstract read-back links instead
suppress_msg 1212 201

foreach flavor $threshold_flavors {
  dict for {group date} $lib_groups {
    set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_${date}.$suffix
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $::env(READBACK_NETLIST)
link_design $design
