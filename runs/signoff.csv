name,figure,value
scp,bench_bundles_per_cycle,1
scp,bench_cycles,28840
scp,bench_steady_end_ns,26751.2
scp,bench_steady_start_ns,4531.2
scp,bench_vec_per_cycle,1
scp,cell_area_um2,8475.12
scp,core_area_um2,21341.6
scp,die_area_um2,21994.8
scp,excepted_endpoints,338
scp,exceptions,7
scp,hold_slack_ns,0.0059
scp,max_delays_ns,1.111
scp,period_ns,1.111
scp,power_mw,66.5674
scp,setup_slack_ns,0.001928
scp,synth_cells,57132
scp,timed_endpoints,43970
scp,wire_length_um,448564
