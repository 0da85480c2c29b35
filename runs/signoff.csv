name,figure,value
datolite_ptw,bench_hit_cycles_per_span,1
datolite_ptw,bench_leaf_miss_cycles_per_span,35.184
datolite_ptw,bench_walkers,9
datolite_ptw,bench_workload_end_ns,52755.6
datolite_ptw,bench_workload_start_ns,549.3
datolite_ptw,cell_area_um2,16606
datolite_ptw,core_area_um2,39489.6
datolite_ptw,die_area_um2,41225.2
datolite_ptw,excepted_endpoints,1542
datolite_ptw,exceptions,43
datolite_ptw,hold_slack_ns,0.008715
datolite_ptw,leaf_miss_walk_cycles,316.656
datolite_ptw,max_delays_ns,10.833
datolite_ptw,period_ns,0.833
datolite_ptw,power_mw,99.5617
datolite_ptw,setup_slack_ns,0.014474
datolite_ptw,synth_cells,89926
datolite_ptw,timed_endpoints,136409
datolite_ptw,wire_length_um,797598
datolite_ptw_1400,bench_hit_cycles_per_span,1
datolite_ptw_1400,bench_leaf_miss_cycles_per_span,35.184
datolite_ptw_1400,bench_walkers,9
datolite_ptw_1400,bench_workload_end_ns,44987.7
datolite_ptw_1400,bench_workload_start_ns,549.3
datolite_ptw_1400,cell_area_um2,16771.7
datolite_ptw_1400,core_area_um2,39489.6
datolite_ptw_1400,die_area_um2,41225.2
datolite_ptw_1400,excepted_endpoints,1542
datolite_ptw_1400,exceptions,43
datolite_ptw_1400,hold_slack_ns,0.011565
datolite_ptw_1400,leaf_miss_walk_cycles,316.656
datolite_ptw_1400,max_delays_ns,10.714
datolite_ptw_1400,period_ns,0.714
datolite_ptw_1400,power_mw,117.591
datolite_ptw_1400,setup_slack_ns,0.019644
datolite_ptw_1400,synth_cells,87646
datolite_ptw_1400,timed_endpoints,136409
datolite_ptw_1400,wire_length_um,810346
datolite_ptw_1400_metal_eco,bench_hit_cycles_per_span,1
datolite_ptw_1400_metal_eco,bench_leaf_miss_cycles_per_span,35.184
datolite_ptw_1400_metal_eco,bench_walkers,9
datolite_ptw_1400_metal_eco,bench_workload_end_ns,44987.7
datolite_ptw_1400_metal_eco,bench_workload_start_ns,549.3
datolite_ptw_1400_metal_eco,cell_area_um2,14986.5
datolite_ptw_1400_metal_eco,core_area_um2,39489.6
datolite_ptw_1400_metal_eco,die_area_um2,41225.2
datolite_ptw_1400_metal_eco,excepted_endpoints,1542
datolite_ptw_1400_metal_eco,exceptions,43
datolite_ptw_1400_metal_eco,hold_slack_ns,0.011068
datolite_ptw_1400_metal_eco,leaf_miss_walk_cycles,316.656
datolite_ptw_1400_metal_eco,max_delays_ns,10.714
datolite_ptw_1400_metal_eco,period_ns,0.714
datolite_ptw_1400_metal_eco,power_mw,114.15
datolite_ptw_1400_metal_eco,setup_slack_ns,0.029938
datolite_ptw_1400_metal_eco,synth_cells,76946
datolite_ptw_1400_metal_eco,timed_endpoints,122315
datolite_ptw_1400_metal_eco,wire_length_um,736791
datolite_ptw_metal_eco,bench_hit_cycles_per_span,1
datolite_ptw_metal_eco,bench_leaf_miss_cycles_per_span,35.184
datolite_ptw_metal_eco,bench_walkers,9
datolite_ptw_metal_eco,bench_workload_end_ns,52755.6
datolite_ptw_metal_eco,bench_workload_start_ns,549.3
datolite_ptw_metal_eco,cell_area_um2,14833.4
datolite_ptw_metal_eco,core_area_um2,39489.6
datolite_ptw_metal_eco,die_area_um2,41225.2
datolite_ptw_metal_eco,excepted_endpoints,1542
datolite_ptw_metal_eco,exceptions,43
datolite_ptw_metal_eco,hold_slack_ns,0.010767
datolite_ptw_metal_eco,leaf_miss_walk_cycles,316.656
datolite_ptw_metal_eco,max_delays_ns,10.833
datolite_ptw_metal_eco,period_ns,0.833
datolite_ptw_metal_eco,power_mw,97.7536
datolite_ptw_metal_eco,setup_slack_ns,0.020818
datolite_ptw_metal_eco,synth_cells,78311
datolite_ptw_metal_eco,timed_endpoints,122315
datolite_ptw_metal_eco,wire_length_um,712603
