# clocks
create_clock -name scan_clk -period 2500 [get_ports scan_clk]

# group gate g passes scan_clk edges 4n + g, so its clock rises at 2.5g ns with a 10 ns period
foreach gate [get_cells -filter {ref_name =~ ICG*} *u_group_gate*] {
  regexp {g_group\\?\[([0-3])\\?\]} [get_full_name $gate] -> group
  set first [expr {1 + 2 * $group}]
  create_generated_clock -name scan_group$group -source [get_ports scan_clk] -edges [list $first [expr {$first + 1}] [expr {$first + 8}]] [get_pins -of_objects $gate -filter {direction == output}]
}

set_clock_uncertainty -setup 20 [get_clocks {scan_clk scan_group*}]
set_clock_uncertainty -hold 8 [get_clocks {scan_clk scan_group*}]

# the reset synchronizer and its tree run on clk ahead of the root mux. clk is stopped in shift, and is
# declared only so that those registers stay clocked.
create_clock -name clk -period 667 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift mode: the root mux passes scan_clk and every functional clock gate is held open
set_case_analysis 1 [get_ports scan_mode]
# scan flops take their scan inputs, the group gates follow the phase counter and the SRAMs are idle
set_case_analysis 1 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM Liberty has a typical view only, so its macros carry 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_2048x39}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_2048x39}]

source /opt/signoff/sdc.tcl
foreach group {0 1 2 3} {
  set group_arrival($group) [at_mean_arrival scan_group$group]
}

# chains, scan_in on the west edge and scan_out on the east edge
for {set chain 0} {$chain < 16} {incr chain} {
  set arrival $group_arrival([expr {$chain / 4}])
  set_input_delay {*}$arrival -max 1000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$arrival -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$arrival -max 1000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$arrival -min 0 [get_ports "scan_out\[$chain\]"]
}

# shift phase, straight from the counter on scan_clk
set scan_arrival [at_mean_arrival scan_clk]
set_output_delay {*}$scan_arrival -max 1000 [get_ports {scan_phase[*]}]
set_output_delay {*}$scan_arrival -min 0 [get_ports {scan_phase[*]}]

# ingress, whose port registers the stitch keeps in group 0
set ingress_inputs [get_ports {ing_valid ing_first ing_last ing_data[*]}]
set_input_delay {*}$group_arrival(0) -max 1000 $ingress_inputs
set_input_delay {*}$group_arrival(0) -min 0 $ingress_inputs
set_output_delay {*}$group_arrival(0) -max 1000 [get_ports ing_ready]
set_output_delay {*}$group_arrival(0) -min 0 [get_ports ing_ready]

# egress, whose port registers the stitch keeps in group 3
set egress_outputs [get_ports {egr_valid egr_first egr_last egr_data[*]}]
set_output_delay {*}$group_arrival(3) -max 1000 $egress_outputs
set_output_delay {*}$group_arrival(3) -min 0 $egress_outputs
set_input_delay {*}$group_arrival(3) -max 1000 [get_ports egr_ready]
set_input_delay {*}$group_arrival(3) -min 0 [get_ports egr_ready]

# the reset tree holds still while the groups shift, so its paths into them keep one functional period
# as a bound and have no hold requirement
set_max_delay 667 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks {scan_group*}]
set_false_path -hold -from [get_clocks clk] -to [get_clocks {scan_group*}]

# rst_n is asynchronous and enters through a two-flop synchronizer, so only its wire to the first stage is bounded
set_max_delay 667 -ignore_clock_latency -from [get_ports rst_n]
# the synchronizer absorbs any arrival time, so there is no hold requirement
set_false_path -hold -from [get_ports rst_n]
