name,figure,value
arc_slice,bench_idle_end_ns,39269
arc_slice,bench_idle_start_ns,37269
arc_slice,bench_load_end_ns,37169
arc_slice,bench_load_start_ns,31
arc_slice,bench_parallel_first_cycles,29816
arc_slice,bench_parallel_spread_cycles,4385
arc_slice,bench_tile_cycles,19094
arc_slice,cell_area_um2,13807.6
arc_slice,core_area_um2,33963.1
arc_slice,die_area_um2,34826
arc_slice,excepted_endpoints,0
arc_slice,exceptions,4
arc_slice,hold_slack_ns,0.012951
arc_slice,period_ns,0.689655
arc_slice,power_mw,109.78
arc_slice,setup_slack_ns,0.017829
arc_slice,synth_cells,76926
arc_slice,timed_endpoints,67600
arc_slice,wire_length_um,676907
arc_top,bench_idle_end_ns,39269
arc_top,bench_idle_start_ns,37269
arc_top,bench_load_end_ns,37169
arc_top,bench_load_start_ns,31
arc_top,bench_parallel_first_cycles,29816
arc_top,bench_parallel_spread_cycles,4385
arc_top,bench_tile_cycles,19094
arc_top,cell_area_um2,2789.53
arc_top,core_area_um2,53870.8
arc_top,die_area_um2,198639
arc_top,excepted_endpoints,842
arc_top,exceptions,17
arc_top,hold_slack_ns,0.007388
arc_top,max_delays_ns,11.523
arc_top,period_ns,0.689655
arc_top,power_mw,518.019
arc_top,setup_slack_ns,0.038974
arc_top,synth_cells,10467
arc_top,timed_endpoints,21148
arc_top,wire_length_um,268421
