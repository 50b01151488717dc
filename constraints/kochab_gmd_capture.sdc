# clocks
create_clock -name clk -period 667 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# the shift phase counter sits on scan_clk in every mode, so the clock is declared here too
create_clock -name scan_clk -period 2500 [get_ports scan_clk]
set_clock_uncertainty -setup 20 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# capture mode: the root mux passes clk at speed and every functional clock gate is held open
set_case_analysis 1 [get_ports scan_mode]
# scan flops take their functional data, and the group gates stay open
set_case_analysis 0 [get_ports scan_en]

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

# ingress, west edge
set ingress_inputs [get_ports {ing_valid ing_first ing_last ing_data[*]}]
set_input_delay {*}$clk_arrival -max 270 $ingress_inputs
set_input_delay {*}$clk_arrival -min 0 $ingress_inputs
set_output_delay {*}$clk_arrival -max 270 [get_ports ing_ready]
set_output_delay {*}$clk_arrival -min 0 [get_ports ing_ready]

# egress, east edge
set egress_outputs [get_ports {egr_valid egr_first egr_last egr_data[*]}]
set_output_delay {*}$clk_arrival -max 330 $egress_outputs
set_output_delay {*}$clk_arrival -min 0 $egress_outputs
set_input_delay {*}$clk_arrival -max 330 [get_ports egr_ready]
set_input_delay {*}$clk_arrival -min 0 [get_ports egr_ready]

# rst_n is asynchronous and enters through a two-flop synchronizer, so only its wire to the first stage is bounded
set_max_delay 667 -ignore_clock_latency -from [get_ports rst_n]
# the synchronizer absorbs any arrival time, so there is no hold requirement
set_false_path -hold -from [get_ports rst_n]

# scan ports, on the same edges as the streams
set_input_delay {*}$clk_arrival -max 270 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_arrival -max 330 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_arrival -min 0 [get_ports {scan_out[*]}]

# scan_in reaches only the scan inputs of the chain heads, which scan_en = 0 deselects
set_false_path -from [get_ports {scan_in[*]}]
# scan_out is sampled by the tester only in shift, so the last flop of each chain has no functional output path
set_false_path -to [get_ports {scan_out[*]}]

# shift phase, straight from the counter on scan_clk
set scan_arrival [at_mean_arrival scan_clk]
set_output_delay {*}$scan_arrival -max 1000 [get_ports {scan_phase[*]}]
set_output_delay {*}$scan_arrival -min 0 [get_ports {scan_phase[*]}]
# scan_en = 0 holds the phase counter cleared, and the tester reads scan_phase only in shift
set_false_path -to [get_ports {scan_phase[*]}]
