name,figure,value
rce_bank,bench_hot_updates_per_cycle,0.917
rce_bank,bench_random_updates_per_cycle,4
rce_bank,bench_recheck_round_trip_cycles,7
rce_bank,cell_area_um2,3756.65
rce_bank,core_area_um2,10281.5
rce_bank,die_area_um2,10781.8
rce_bank,excepted_endpoints,0
rce_bank,exceptions,2
rce_bank,hold_slack_ns,0.008006
rce_bank,period_ns,1.176
rce_bank,power_mw,56.9196
rce_bank,setup_slack_ns,0.062184
rce_bank,synth_cells,22858
rce_bank,timed_endpoints,18204
rce_bank,wire_length_um,146277
rce_sweep,bench_hot_updates_per_cycle,0.917
rce_sweep,bench_random_updates_per_cycle,4
rce_sweep,bench_recheck_round_trip_cycles,7
rce_sweep,cell_area_um2,3668.3
rce_sweep,core_area_um2,8903.1
rce_sweep,die_area_um2,9381.55
rce_sweep,excepted_endpoints,0
rce_sweep,exceptions,2
rce_sweep,hold_slack_ns,0.011966
rce_sweep,period_ns,1.176
rce_sweep,power_mw,17.0672
rce_sweep,setup_slack_ns,0.080784
rce_sweep,synth_cells,20136
rce_sweep,timed_endpoints,17788
rce_sweep,wire_length_um,133606
rce_top,bench_hot_updates_per_cycle,0.917
rce_top,bench_random_updates_per_cycle,4
rce_top,bench_recheck_round_trip_cycles,7
rce_top,cell_area_um2,3290.81
rce_top,core_area_um2,72938.7
rce_top,die_area_um2,72938.7
rce_top,excepted_endpoints,1638
rce_top,exceptions,20
rce_top,hold_slack_ns,0.007413
rce_top,max_delays_ns,13.676
rce_top,period_ns,1.176
rce_top,power_mw,249.413
rce_top,setup_slack_ns,0.015873
rce_top,synth_cells,15765
rce_top,timed_endpoints,16594
rce_top,wire_length_um,203539
rce_top_eco,bench_hot_updates_per_cycle,0.917
rce_top_eco,bench_random_updates_per_cycle,4
rce_top_eco,bench_recheck_round_trip_cycles,7
rce_top_eco,cell_area_um2,3291.73
rce_top_eco,core_area_um2,72938.7
rce_top_eco,die_area_um2,72938.7
rce_top_eco,excepted_endpoints,1674
rce_top_eco,exceptions,21
rce_top_eco,hold_slack_ns,0.007434
rce_top_eco,max_delays_ns,14.264
rce_top_eco,period_ns,1.176
rce_top_eco,power_mw,249.414
rce_top_eco,setup_slack_ns,0.0169
rce_top_eco,synth_cells,15814
rce_top_eco,timed_endpoints,16594
rce_top_eco,wire_length_um,203865
rce_top_eco2,bench_hot_updates_per_cycle,0.917
rce_top_eco2,bench_random_updates_per_cycle,4
rce_top_eco2,bench_recheck_round_trip_cycles,7
rce_top_eco2,cell_area_um2,3291.77
rce_top_eco2,core_area_um2,72938.7
rce_top_eco2,die_area_um2,72938.7
rce_top_eco2,excepted_endpoints,1678
rce_top_eco2,exceptions,21
rce_top_eco2,hold_slack_ns,0.007317
rce_top_eco2,max_delays_ns,14.264
rce_top_eco2,period_ns,1.176
rce_top_eco2,power_mw,249.413
rce_top_eco2,setup_slack_ns,0.011727
rce_top_eco2,synth_cells,15704
rce_top_eco2,timed_endpoints,16594
rce_top_eco2,wire_length_um,203957
