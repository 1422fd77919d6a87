name,figure,value
uop_cache,bench_cycles,4802
uop_cache,bench_steady_end_ns,4811
uop_cache,bench_steady_start_ns,1283
uop_cache,bench_training_cycles,485
uop_cache,bench_uops_per_cycle,8
uop_cache,cell_area_um2,8527.14
uop_cache,core_area_um2,44279.7
uop_cache,die_area_um2,46166.7
uop_cache,die_aspect,1.13908
uop_cache,excepted_endpoints,5078
uop_cache,exceptions,22
uop_cache,hold_slack_ns,0.004492
uop_cache,max_delays_ns,1.176
uop_cache,period_ns,1.176
uop_cache,power_mw,96.8522
uop_cache,setup_slack_ns,0.053448
uop_cache,synth_cells,38124
uop_cache,timed_endpoints,56720
uop_cache,uops_per_ns,6.80272
uop_cache,wire_length_um,632178
uop_cache_b,bench_cycles,4802
uop_cache_b,bench_steady_end_ns,4811
uop_cache_b,bench_steady_start_ns,1283
uop_cache_b,bench_training_cycles,485
uop_cache_b,bench_uops_per_cycle,8
uop_cache_b,cell_area_um2,8530.76
uop_cache_b,core_area_um2,44279.7
uop_cache_b,die_area_um2,46166.7
uop_cache_b,die_aspect,1.13908
uop_cache_b,excepted_endpoints,5078
uop_cache_b,exceptions,22
uop_cache_b,hold_slack_ns,0.000581
uop_cache_b,max_delays_ns,1.176
uop_cache_b,period_ns,1.176
uop_cache_b,power_mw,96.8472
uop_cache_b,setup_slack_ns,0.053448
uop_cache_b,synth_cells,38124
uop_cache_b,timed_endpoints,56720
uop_cache_b,uops_per_ns,6.80272
uop_cache_b,wire_length_um,630680
uop_cache_c,bench_cycles,4802
uop_cache_c,bench_steady_end_ns,4811
uop_cache_c,bench_steady_start_ns,1283
uop_cache_c,bench_training_cycles,485
uop_cache_c,bench_uops_per_cycle,8
uop_cache_c,cell_area_um2,8589.4
uop_cache_c,core_area_um2,44279.7
uop_cache_c,die_area_um2,46166.7
uop_cache_c,die_aspect,1.13908
uop_cache_c,excepted_endpoints,5130
uop_cache_c,exceptions,22
uop_cache_c,hold_slack_ns,0.001791
uop_cache_c,max_delays_ns,1.176
uop_cache_c,period_ns,1.176
uop_cache_c,power_mw,96.9033
uop_cache_c,setup_slack_ns,0.04487
uop_cache_c,synth_cells,38452
uop_cache_c,timed_endpoints,56770
uop_cache_c,uops_per_ns,6.80272
uop_cache_c,wire_length_um,635788
uop_cache_d,bench_cycles,4802
uop_cache_d,bench_steady_end_ns,4811
uop_cache_d,bench_steady_start_ns,1283
uop_cache_d,bench_training_cycles,485
uop_cache_d,bench_uops_per_cycle,8
uop_cache_d,cell_area_um2,8668.93
uop_cache_d,core_area_um2,44279.7
uop_cache_d,die_area_um2,46166.7
uop_cache_d,die_aspect,1.13908
uop_cache_d,excepted_endpoints,5130
uop_cache_d,exceptions,22
uop_cache_d,hold_slack_ns,0.00267
uop_cache_d,max_delays_ns,1.176
uop_cache_d,period_ns,1.176
uop_cache_d,power_mw,96.9549
uop_cache_d,setup_slack_ns,0.044906
uop_cache_d,synth_cells,38452
uop_cache_d,timed_endpoints,56836
uop_cache_d,uops_per_ns,6.80272
uop_cache_d,wire_length_um,636403
uop_cache_d1,bench_cycles,4802
uop_cache_d1,bench_steady_end_ns,4811
uop_cache_d1,bench_steady_start_ns,1283
uop_cache_d1,bench_training_cycles,485
uop_cache_d1,bench_uops_per_cycle,8
uop_cache_d1,cell_area_um2,8668.93
uop_cache_d1,core_area_um2,44279.7
uop_cache_d1,die_area_um2,46166.7
uop_cache_d1,die_aspect,1.13908
uop_cache_d1,excepted_endpoints,5136
uop_cache_d1,exceptions,22
uop_cache_d1,hold_slack_ns,0.002485
uop_cache_d1,max_delays_ns,1.176
uop_cache_d1,period_ns,1.176
uop_cache_d1,power_mw,96.955
uop_cache_d1,setup_slack_ns,0.044906
uop_cache_d1,synth_cells,38221
uop_cache_d1,timed_endpoints,56838
uop_cache_d1,uops_per_ns,6.80272
uop_cache_d1,wire_length_um,636557
uop_cache_e,bench_cycles,4802
uop_cache_e,bench_steady_end_ns,4811
uop_cache_e,bench_steady_start_ns,1283
uop_cache_e,bench_training_cycles,485
uop_cache_e,bench_uops_per_cycle,8
uop_cache_e,cell_area_um2,8692.2
uop_cache_e,core_area_um2,44279.7
uop_cache_e,die_area_um2,46166.7
uop_cache_e,die_aspect,1.13908
uop_cache_e,excepted_endpoints,6619
uop_cache_e,exceptions,31
uop_cache_e,hold_slack_ns,0.006304
uop_cache_e,max_delays_ns,1.176
uop_cache_e,period_ns,1.176
uop_cache_e,power_mw,96.9582
uop_cache_e,setup_slack_ns,0.044901
uop_cache_e,synth_cells,38221
uop_cache_e,timed_endpoints,85646
uop_cache_e,uops_per_ns,6.80272
uop_cache_e,wire_length_um,636766
uop_cache_fast,bench_cycles,4850
uop_cache_fast,bench_steady_end_ns,4095
uop_cache_fast,bench_steady_start_ns,1095
uop_cache_fast,bench_training_cycles,485
uop_cache_fast,bench_uops_per_cycle,8
uop_cache_fast,cell_area_um2,9231.04
uop_cache_fast,core_area_um2,44279.7
uop_cache_fast,die_area_um2,46166.7
uop_cache_fast,die_aspect,1.13908
uop_cache_fast,excepted_endpoints,5086
uop_cache_fast,exceptions,22
uop_cache_fast,hold_slack_ns,0.009159
uop_cache_fast,max_delays_ns,1
uop_cache_fast,period_ns,1
uop_cache_fast,power_mw,115.236
uop_cache_fast,setup_slack_ns,0.007273
uop_cache_fast,synth_cells,38404
uop_cache_fast,timed_endpoints,56724
uop_cache_fast,uops_per_ns,8
uop_cache_fast,wire_length_um,638256
