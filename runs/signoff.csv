name,figure,value
uop_cache,bench_cycles,5073
uop_cache,bench_steady_end_ns,5129.7
uop_cache,bench_steady_start_ns,1601.7
uop_cache,bench_training_cycles,734
uop_cache,bench_uops_per_cycle,8
uop_cache,cell_area_um2,8410.53
uop_cache,core_area_um2,44279.7
uop_cache,die_area_um2,46166.7
uop_cache,excepted_endpoints,4826
uop_cache,exceptions,22
uop_cache,hold_slack_ns,0.009026
uop_cache,max_delays_ns,1.176
uop_cache,period_ns,1.176
uop_cache,setup_slack_ns,0.058731
uop_cache,synth_cells,37848
uop_cache,timed_endpoints,56240
uop_cache,uops_per_ns,6.80272
uop_cache,wire_length_um,615205
