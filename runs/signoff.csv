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
kochab_gmd,cell_area_um2,15887.2
kochab_gmd,core_area_um2,71034.3
kochab_gmd,die_area_um2,72672
kochab_gmd,excepted_endpoints,110
kochab_gmd,exceptions,20
kochab_gmd,hold_slack_ns,0.00594
kochab_gmd,lane_cycles_per_block,384
kochab_gmd,latency_beyond_interval,21
kochab_gmd,max_delays_ns,0.667
kochab_gmd,period_ns,0.667
kochab_gmd,power_mw,87.611
kochab_gmd,setup_slack_ns,0.01499
kochab_gmd,synth_cells,87446
kochab_gmd,timed_endpoints,120979
kochab_gmd,wire_length_um,958449
kochab_gmd_x4,bench_interval_cycles,96
kochab_gmd_x4,bench_lanes,4
kochab_gmd_x4,bench_shift_window_edges,5416
kochab_gmd_x4,bench_shift_window_end_ns,27092
kochab_gmd_x4,bench_shift_window_start_ns,13552
kochab_gmd_x4,bench_workload_window_blocks,320
kochab_gmd_x4,bench_workload_window_cycles,30624
kochab_gmd_x4,bench_workload_window_end_ns,36010.7
kochab_gmd_x4,bench_workload_window_start_ns,15584.5
kochab_gmd_x4,bench_worst_latency_cycles,117
kochab_gmd_x4,cell_area_um2,18254.4
kochab_gmd_x4,core_area_um2,74328.3
kochab_gmd_x4,die_area_um2,76003.2
kochab_gmd_x4,excepted_endpoints,114
kochab_gmd_x4,exceptions,20
kochab_gmd_x4,hold_slack_ns,0.005532
kochab_gmd_x4,lane_cycles_per_block,384
kochab_gmd_x4,latency_beyond_interval,21
kochab_gmd_x4,max_delays_ns,0.667
kochab_gmd_x4,period_ns,0.667
kochab_gmd_x4,power_mw,100.444
kochab_gmd_x4,setup_slack_ns,0.011471
kochab_gmd_x4,synth_cells,101397
kochab_gmd_x4,timed_endpoints,135493
kochab_gmd_x4,wire_length_um,1.07026e+06
