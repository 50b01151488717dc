# settings.tcl sets the layout's thread count, a command that the timing tool alone does not have
if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {}
}
source [file join [file dirname [info script]] settings.tcl]
set design $::env(READBACK_DESIGN)

# the kit's slow libraries time some groups from output ports (1212), and the SRAM Liberty has no
# supply pins for the netlist's VDD and VSS (201), which the abstract read-back links instead
suppress_msg 1212 201

set process [dict get $corner_process [expr {[info exists ::env(READBACK_CORNER)] ? $::env(READBACK_CORNER) : "slow"}]]
foreach flavor $threshold_flavors {
  dict for {group date} $lib_groups {
    set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
    set dir [expr {$group eq "SEQ" ? $::env(SEQ_LIB_DIR) : $lib_dir}]
    read_liberty $dir/asap7sc7p5t_${group}_${flavor}VT_${process}_nldm_${date}.$suffix
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $::env(READBACK_NETLIST)
link_design $design
