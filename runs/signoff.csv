name,figure,value
sf_core,accepted_over_offered,1.00325
sf_core,bench_accepted_load_pct,40.13
sf_core,bench_loop_cycles,14
sf_core,bench_offered_load_pct,40
sf_core,bench_window_end_ns,12145
sf_core,bench_window_start_ns,1905
sf_core,cell_area_um2,10375
sf_core,core_area_um2,95431.9
sf_core,die_area_um2,95925.1
sf_core,excepted_endpoints,0
sf_core,exceptions,1
sf_core,hold_slack_ns,-0.12149
sf_core,period_ns,1
sf_core,power_mw,385.935
sf_core,setup_slack_ns,-0.187832
sf_core,synth_cells,48703
sf_core,timed_endpoints,70860
sf_core,wire_length_um,849253
sf_slice,bench_accepted_load_pct,40.13
sf_slice,bench_loop_cycles,14
sf_slice,bench_offered_load_pct,40
sf_slice,bench_window_end_ns,12145
sf_slice,bench_window_start_ns,1905
sf_slice,cell_area_um2,7060.32
sf_slice,core_area_um2,18323.2
sf_slice,die_area_um2,18488.2
sf_slice,excepted_endpoints,2002
sf_slice,exceptions,3
sf_slice,hold_slack_ns,-0.000213
sf_slice,multicycles,3
sf_slice,period_ns,1
sf_slice,power_mw,84.6354
sf_slice,setup_slack_ns,0.001559
sf_slice,synth_cells,39637
sf_slice,timed_endpoints,44060
sf_slice,wire_length_um,493098
