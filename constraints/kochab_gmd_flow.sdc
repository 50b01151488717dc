# clocks
create_clock -name clk -period 667 [get_ports clk]
create_clock -name scan_clk -period 2500 [get_ports scan_clk]
set_clock_uncertainty -setup 20 [get_clocks {clk scan_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk scan_clk}]

# scan_en and scan_mode stay free, so both clocks reach every register and shift paths get hold repair too.
# the two clocks meet only at the root clock mux and never run together.
set_clock_groups -physically_exclusive -group clk -group scan_clk

# the root mux select changes only while both clocks are stopped, so its inferred gating check would
# only pull hold buffers into scan_en
set_disable_inferred_clock_gating [get_cells *u_root_mux*u_cell]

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
set clk_arrival [at_mean_arrival clk]
set scan_arrival [at_mean_arrival scan_clk]

# ingress, west edge
set ingress_inputs [get_ports {ing_valid ing_first ing_last ing_data[*]}]
set_input_delay {*}$clk_arrival -max 270 $ingress_inputs
set_input_delay {*}$clk_arrival -min 0 $ingress_inputs
set_input_delay {*}$scan_arrival -max 1000 -add_delay $ingress_inputs
set_input_delay {*}$scan_arrival -min 0 -add_delay $ingress_inputs
set_output_delay {*}$clk_arrival -max 270 [get_ports ing_ready]
set_output_delay {*}$clk_arrival -min 0 [get_ports ing_ready]
set_output_delay {*}$scan_arrival -max 1000 -add_delay [get_ports ing_ready]
set_output_delay {*}$scan_arrival -min 0 -add_delay [get_ports ing_ready]

# egress, east edge
set egress_outputs [get_ports {egr_valid egr_first egr_last egr_data[*]}]
set_output_delay {*}$clk_arrival -max 330 $egress_outputs
set_output_delay {*}$clk_arrival -min 0 $egress_outputs
set_output_delay {*}$scan_arrival -max 1000 -add_delay $egress_outputs
set_output_delay {*}$scan_arrival -min 0 -add_delay $egress_outputs
set_input_delay {*}$clk_arrival -max 330 [get_ports egr_ready]
set_input_delay {*}$clk_arrival -min 0 [get_ports egr_ready]
set_input_delay {*}$scan_arrival -max 1000 -add_delay [get_ports egr_ready]
set_input_delay {*}$scan_arrival -min 0 -add_delay [get_ports egr_ready]

# test controls and chains
set test_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$scan_arrival -max 1000 $test_inputs
set_input_delay {*}$scan_arrival -min 0 $test_inputs
set_output_delay {*}$scan_arrival -max 1000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_arrival -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_arrival -max 1000 [get_ports {scan_phase[*]}]
set_output_delay {*}$scan_arrival -min 0 [get_ports {scan_phase[*]}]

# rst_n is asynchronous and enters through a two-flop synchronizer, so only its wire to the first stage is bounded.
# the router's timer counts a path from an input without a delay as unconstrained, so rst_n gets a nominal one.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 667 -ignore_clock_latency -from [get_ports rst_n]
# the synchronizer absorbs any arrival time, so there is no hold requirement
set_false_path -hold -from [get_ports rst_n]
