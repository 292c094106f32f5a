name,figure,value
scp,bench_bundles_per_cycle,1
scp,bench_cycles,28840
scp,bench_steady_end_ns,26751.2
scp,bench_steady_start_ns,4531.2
scp,bench_vec_per_cycle,1
scp,cell_area_um2,8891.51
scp,core_area_um2,21341.6
scp,die_area_um2,21994.8
scp,excepted_endpoints,342
scp,exceptions,7
scp,hold_slack_ns,0.004139
scp,max_delays_ns,1.111
scp,period_ns,1.111
scp,power_mw,67.2305
scp,setup_slack_ns,0.008511
scp,synth_cells,57735
scp,timed_endpoints,44211
scp,wire_length_um,498541
scp_b0,bench_bundles_per_cycle,1
scp_b0,bench_cycles,28840
scp_b0,bench_steady_end_ns,26751.2
scp_b0,bench_steady_start_ns,4531.2
scp_b0,bench_vec_per_cycle,1
scp_b0,cell_area_um2,8910.44
scp_b0,core_area_um2,21341.6
scp_b0,die_area_um2,21994.8
scp_b0,excepted_endpoints,342
scp_b0,exceptions,7
scp_b0,hold_slack_ns,0.005029
scp_b0,max_delays_ns,1.111
scp_b0,period_ns,1.111
scp_b0,power_mw,67.2568
scp_b0,setup_slack_ns,0.005116
scp_b0,synth_cells,57735
scp_b0,timed_endpoints,44211
scp_b0,wire_length_um,498171
scp_b1,bench_bundles_per_cycle,1
scp_b1,bench_cycles,28840
scp_b1,bench_steady_end_ns,26751.2
scp_b1,bench_steady_start_ns,4531.2
scp_b1,bench_vec_per_cycle,1
scp_b1,cell_area_um2,8910.44
scp_b1,core_area_um2,21341.6
scp_b1,die_area_um2,21994.8
scp_b1,excepted_endpoints,342
scp_b1,exceptions,7
scp_b1,hold_slack_ns,0.005029
scp_b1,max_delays_ns,1.111
scp_b1,period_ns,1.111
scp_b1,power_mw,67.2607
scp_b1,setup_slack_ns,0.005116
scp_b1,synth_cells,57842
scp_b1,timed_endpoints,44211
scp_b1,wire_length_um,498363
