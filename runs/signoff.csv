name,figure,value
rob_cluster,bench_retire_per_cycle,8
rob_cluster,bench_retire_per_cycle_random,8
rob_cluster,bench_wb_retire_cycles,4
rob_cluster,cell_area_um2,3528.55
rob_cluster,core_area_um2,6414.62
rob_cluster,die_area_um2,6768.5
rob_cluster,excepted_endpoints,0
rob_cluster,exceptions,4
rob_cluster,hold_slack_ns,0.006439
rob_cluster,period_ns,1.176
rob_cluster,power_mw,16.2016
rob_cluster,setup_slack_ns,0.005714
rob_cluster,synth_cells,24778
rob_cluster,timed_endpoints,26776
rob_cluster,wire_length_um,163072
rob_top,bench_retire_per_cycle,8
rob_top,bench_retire_per_cycle_random,8
rob_top,bench_wb_retire_cycles,4
rob_top,cell_area_um2,4803.51
rob_top,core_area_um2,56225.1
rob_top,die_area_um2,57256.2
rob_top,excepted_endpoints,1860
rob_top,exceptions,29
rob_top,hold_slack_ns,0.009664
rob_top,max_delays_ns,1.176
rob_top,period_ns,1.176
rob_top,power_mw,100.782
rob_top,retire_rate_g_per_s,6.80272
rob_top,setup_slack_ns,0.000102
rob_top,synth_cells,28928
rob_top,timed_endpoints,29374
rob_top,wire_length_um,743093
