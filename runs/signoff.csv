name,figure,value
scp,bench_bundles_per_cycle,1
scp,bench_cycles,28840
scp,bench_steady_end_ns,26751.2
scp,bench_steady_start_ns,4531.2
scp,bench_vec_per_cycle,1
scp,cell_area_um2,8545
scp,core_area_um2,21341.6
scp,die_area_um2,21994.8
scp,excepted_endpoints,338
scp,exceptions,7
scp,hold_slack_ns,0.006004
scp,max_delays_ns,1.111
scp,period_ns,1.111
scp,power_mw,66.7425
scp,setup_slack_ns,0.002988
scp,synth_cells,57132
scp,timed_endpoints,43970
scp,wire_length_um,465559
scp_b0,bench_bundles_per_cycle,1
scp_b0,bench_cycles,28840
scp_b0,bench_steady_end_ns,26751.2
scp_b0,bench_steady_start_ns,4531.2
scp_b0,bench_vec_per_cycle,1
scp_b0,cell_area_um2,8567.14
scp_b0,core_area_um2,21341.6
scp_b0,die_area_um2,21994.8
scp_b0,excepted_endpoints,338
scp_b0,exceptions,7
scp_b0,hold_slack_ns,0.001856
scp_b0,max_delays_ns,1.111
scp_b0,period_ns,1.111
scp_b0,power_mw,66.7868
scp_b0,setup_slack_ns,0.003845
scp_b0,synth_cells,57132
scp_b0,timed_endpoints,43970
scp_b0,wire_length_um,465438
