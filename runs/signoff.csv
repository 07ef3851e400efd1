name,figure,value
arc_slice,bench_idle_end_ns,28120
arc_slice,bench_idle_start_ns,26120
arc_slice,bench_load_end_ns,26020
arc_slice,bench_load_start_ns,31
arc_slice,bench_parallel_first_cycles,29937
arc_slice,bench_parallel_spread_cycles,4385
arc_slice,bench_tile_cycles,16797
arc_slice,cell_area_um2,14533.7
arc_slice,core_area_um2,34752.4
arc_slice,die_area_um2,35624.8
arc_slice,excepted_endpoints,0
arc_slice,exceptions,4
arc_slice,hold_slack_ns,0.01258
arc_slice,period_ns,0.689655
arc_slice,power_mw,110.673
arc_slice,setup_slack_ns,0.017153
arc_slice,synth_cells,81834
arc_slice,timed_endpoints,67118
arc_slice,wire_length_um,725264
arc_top,bench_idle_end_ns,28120
arc_top,bench_idle_start_ns,26120
arc_top,bench_load_end_ns,26020
arc_top,bench_load_start_ns,31
arc_top,bench_parallel_first_cycles,29937
arc_top,bench_parallel_spread_cycles,4385
arc_top,bench_tile_cycles,16797
arc_top,cell_area_um2,2875.19
arc_top,core_area_um2,54398.7
arc_top,die_area_um2,202424
arc_top,excepted_endpoints,840
arc_top,exceptions,17
arc_top,hold_slack_ns,0.005545
arc_top,max_delays_ns,11.523
arc_top,period_ns,0.689655
arc_top,power_mw,521.444
arc_top,setup_slack_ns,0.014022
arc_top,synth_cells,10470
arc_top,timed_endpoints,21147
arc_top,wire_length_um,270194
