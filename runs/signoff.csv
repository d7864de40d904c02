name,figure,value
engine,bench_entry_step_cycles,3
engine,bench_head_hit_cycles,10
engine,bench_long_walk_entries_per_kcycle,1619
engine,bench_requests_per_kcycle,631
engine,bench_single_bin_requests_per_kcycle,100
engine,cell_area_um2,3054.71
engine,core_area_um2,16665.5
engine,die_area_um2,16665.5
engine,excepted_endpoints,0
engine,exceptions,2
engine,hold_slack_ns,0.009051
engine,period_ns,1.06667
engine,power_mw,25.4607
engine,setup_slack_ns,0.039855
engine,synth_cells,17440
engine,timed_endpoints,18042
engine,wire_length_um,220010
tmu,bench_entry_step_cycles,3
tmu,bench_head_hit_cycles,10
tmu,bench_long_walk_entries_per_kcycle,1619
tmu,bench_requests_per_kcycle,631
tmu,bench_single_bin_requests_per_kcycle,100
tmu,cell_area_um2,5548.93
tmu,core_area_um2,124821
tmu,die_area_um2,124821
tmu,excepted_endpoints,320
tmu,exceptions,16
tmu,hold_slack_ns,0.008337
tmu,max_delays_ns,1.06667
tmu,period_ns,1.06667
tmu,power_mw,125.301
tmu,setup_slack_ns,0.063667
tmu,synth_cells,19821
tmu,timed_endpoints,35070
tmu,wire_length_um,439825
