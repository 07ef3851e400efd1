name,figure,value
arc_slice,bench_idle_end_ns,39269
arc_slice,bench_idle_start_ns,37269
arc_slice,bench_load_end_ns,37169
arc_slice,bench_load_start_ns,31
arc_slice,bench_parallel_first_cycles,29816
arc_slice,bench_parallel_spread_cycles,4385
arc_slice,bench_tile_cycles,19094
arc_slice,cell_area_um2,13767
arc_slice,core_area_um2,33842.5
arc_slice,die_area_um2,34704
arc_slice,excepted_endpoints,0
arc_slice,exceptions,4
arc_slice,hold_slack_ns,0.010807
arc_slice,period_ns,0.689655
arc_slice,power_mw,107.99
arc_slice,setup_slack_ns,0.017742
arc_slice,synth_cells,76394
arc_slice,timed_endpoints,67570
arc_slice,wire_length_um,680400
arc_top,bench_idle_end_ns,39000
arc_top,bench_idle_start_ns,37000
arc_top,bench_load_end_ns,36900
arc_top,bench_load_start_ns,31
arc_top,bench_parallel_first_cycles,29937
arc_top,bench_parallel_spread_cycles,4385
arc_top,bench_tile_cycles,18180
arc_top,cell_area_um2,2822.8
arc_top,core_area_um2,53767.2
arc_top,die_area_um2,197954
arc_top,excepted_endpoints,842
arc_top,exceptions,17
arc_top,hold_slack_ns,0.010436
arc_top,max_delays_ns,11.523
arc_top,period_ns,0.689655
arc_top,power_mw,557.377
arc_top,setup_slack_ns,0.039615
arc_top,synth_cells,10523
arc_top,timed_endpoints,21148
arc_top,wire_length_um,268615
