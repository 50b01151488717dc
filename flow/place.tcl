source [file join [file dirname [info script]] settings.tcl]

read_stage spare
read_sdc $::env(FLOW_SDC)
set_layer_values
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

report_design_area
write_stage global
