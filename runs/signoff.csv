name,figure,value
uop_cache,bench_cycles,4802
uop_cache,bench_steady_end_ns,4811
uop_cache,bench_steady_start_ns,1283
uop_cache,bench_training_cycles,485
uop_cache,bench_uops_per_cycle,8
uop_cache,cell_area_um2,8432.5
uop_cache,core_area_um2,44279.7
uop_cache,die_area_um2,46166.7
uop_cache,die_aspect,1.13908
uop_cache,excepted_endpoints,4950
uop_cache,exceptions,22
uop_cache,hold_slack_ns,0.009456
uop_cache,max_delays_ns,1.176
uop_cache,period_ns,1.176
uop_cache,power_mw,96.6064
uop_cache,setup_slack_ns,0.051706
uop_cache,synth_cells,39250
uop_cache,timed_endpoints,56728
uop_cache,uops_per_ns,6.80272
uop_cache,wire_length_um,632625
uop_cache_b,bench_cycles,4802
uop_cache_b,bench_steady_end_ns,4811
uop_cache_b,bench_steady_start_ns,1283
uop_cache_b,bench_training_cycles,485
uop_cache_b,bench_uops_per_cycle,8
uop_cache_b,cell_area_um2,8437.08
uop_cache_b,core_area_um2,44279.7
uop_cache_b,die_area_um2,46166.7
uop_cache_b,die_aspect,1.13908
uop_cache_b,excepted_endpoints,4950
uop_cache_b,exceptions,22
uop_cache_b,hold_slack_ns,0.004697
uop_cache_b,max_delays_ns,1.176
uop_cache_b,period_ns,1.176
uop_cache_b,power_mw,96.6038
uop_cache_b,setup_slack_ns,0.05042
uop_cache_b,synth_cells,39250
uop_cache_b,timed_endpoints,56728
uop_cache_b,uops_per_ns,6.80272
uop_cache_b,wire_length_um,630856
uop_cache_c,bench_cycles,4802
uop_cache_c,bench_steady_end_ns,4811
uop_cache_c,bench_steady_start_ns,1283
uop_cache_c,bench_training_cycles,485
uop_cache_c,bench_uops_per_cycle,8
uop_cache_c,cell_area_um2,8506.37
uop_cache_c,core_area_um2,44279.7
uop_cache_c,die_area_um2,46166.7
uop_cache_c,die_aspect,1.13908
uop_cache_c,excepted_endpoints,5002
uop_cache_c,exceptions,22
uop_cache_c,hold_slack_ns,0.004732
uop_cache_c,max_delays_ns,1.176
uop_cache_c,period_ns,1.176
uop_cache_c,power_mw,96.6616
uop_cache_c,setup_slack_ns,0.041871
uop_cache_c,synth_cells,37783
uop_cache_c,timed_endpoints,56778
uop_cache_c,uops_per_ns,6.80272
uop_cache_c,wire_length_um,636510
uop_cache_d,bench_cycles,4802
uop_cache_d,bench_steady_end_ns,4811
uop_cache_d,bench_steady_start_ns,1283
uop_cache_d,bench_training_cycles,485
uop_cache_d,bench_uops_per_cycle,8
uop_cache_d,cell_area_um2,8586.86
uop_cache_d,core_area_um2,44279.7
uop_cache_d,die_area_um2,46166.7
uop_cache_d,die_aspect,1.13908
uop_cache_d,excepted_endpoints,5002
uop_cache_d,exceptions,22
uop_cache_d,hold_slack_ns,0.004735
uop_cache_d,max_delays_ns,1.176
uop_cache_d,period_ns,1.176
uop_cache_d,power_mw,96.7093
uop_cache_d,setup_slack_ns,0.041534
uop_cache_d,synth_cells,37783
uop_cache_d,timed_endpoints,56838
uop_cache_d,uops_per_ns,6.80272
uop_cache_d,wire_length_um,637127
uop_cache_d1,bench_cycles,4802
uop_cache_d1,bench_steady_end_ns,4811
uop_cache_d1,bench_steady_start_ns,1283
uop_cache_d1,bench_training_cycles,485
uop_cache_d1,bench_uops_per_cycle,8
uop_cache_d1,cell_area_um2,8586.86
uop_cache_d1,core_area_um2,44279.7
uop_cache_d1,die_area_um2,46166.7
uop_cache_d1,die_aspect,1.13908
uop_cache_d1,excepted_endpoints,5008
uop_cache_d1,exceptions,22
uop_cache_d1,hold_slack_ns,0.004735
uop_cache_d1,max_delays_ns,1.176
uop_cache_d1,period_ns,1.176
uop_cache_d1,power_mw,96.7094
uop_cache_d1,setup_slack_ns,0.041534
uop_cache_d1,synth_cells,37958
uop_cache_d1,timed_endpoints,56840
uop_cache_d1,uops_per_ns,6.80272
uop_cache_d1,wire_length_um,637257
uop_cache_e,bench_cycles,4802
uop_cache_e,bench_steady_end_ns,4811
uop_cache_e,bench_steady_start_ns,1283
uop_cache_e,bench_training_cycles,485
uop_cache_e,bench_uops_per_cycle,8
uop_cache_e,cell_area_um2,8612.03
uop_cache_e,core_area_um2,44279.7
uop_cache_e,die_area_um2,46166.7
uop_cache_e,die_aspect,1.13908
uop_cache_e,excepted_endpoints,6458
uop_cache_e,exceptions,31
uop_cache_e,hold_slack_ns,0.006708
uop_cache_e,max_delays_ns,1.176
uop_cache_e,period_ns,1.176
uop_cache_e,power_mw,96.7128
uop_cache_e,setup_slack_ns,0.041524
uop_cache_e,synth_cells,37958
uop_cache_e,timed_endpoints,85649
uop_cache_e,uops_per_ns,6.80272
uop_cache_e,wire_length_um,637474
uop_cache_fast,bench_cycles,4850
uop_cache_fast,bench_steady_end_ns,4095
uop_cache_fast,bench_steady_start_ns,1095
uop_cache_fast,bench_training_cycles,485
uop_cache_fast,bench_uops_per_cycle,8
uop_cache_fast,cell_area_um2,9207.97
uop_cache_fast,core_area_um2,44279.7
uop_cache_fast,die_area_um2,46166.7
uop_cache_fast,die_aspect,1.13908
uop_cache_fast,excepted_endpoints,4958
uop_cache_fast,exceptions,22
uop_cache_fast,hold_slack_ns,0.004025
uop_cache_fast,max_delays_ns,1
uop_cache_fast,period_ns,1
uop_cache_fast,power_mw,115.082
uop_cache_fast,setup_slack_ns,0.01532
uop_cache_fast,synth_cells,38269
uop_cache_fast,timed_endpoints,56732
uop_cache_fast,uops_per_ns,8
uop_cache_fast,wire_length_um,648284
