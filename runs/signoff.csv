name,figure,value
kochab_gmd,bench_interval_cycles,192
kochab_gmd,bench_lanes,2
kochab_gmd,bench_shift_window_edges,4804
kochab_gmd,bench_shift_window_end_ns,24032
kochab_gmd,bench_shift_window_start_ns,12022
kochab_gmd,bench_workload_window_blocks,320
kochab_gmd,bench_workload_window_cycles,61248
kochab_gmd,bench_workload_window_end_ns,56436.9
kochab_gmd,bench_workload_window_start_ns,15584.5
kochab_gmd,bench_worst_latency_cycles,213
kochab_gmd,cell_area_um2,15794.4
kochab_gmd,core_area_um2,71034.3
kochab_gmd,die_area_um2,72672
kochab_gmd,excepted_endpoints,110
kochab_gmd,exceptions,20
kochab_gmd,hold_slack_ns,0.00766
kochab_gmd,lane_cycles_per_block,384
kochab_gmd,latency_beyond_interval,21
kochab_gmd,max_delays_ns,0.667
kochab_gmd,period_ns,0.667
kochab_gmd,power_mw,85.3885
kochab_gmd,setup_slack_ns,0.01208
kochab_gmd,synth_cells,86848
kochab_gmd,timed_endpoints,120976
kochab_gmd,wire_length_um,974183
