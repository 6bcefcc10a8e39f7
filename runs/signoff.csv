name,figure,value
kirkconnel,bench_bist_cycles,36917
kirkconnel,bench_bist_end_ns,630289
kirkconnel,bench_bist_start_ns,322669
kirkconnel,bench_dense_end_ns,1.70723e+06
kirkconnel,bench_dense_start_ns,145800
kirkconnel,bench_dropped_frames,0
kirkconnel,bench_trace_cycles,19354
kirkconnel,cell_area_um2,952500
kirkconnel,core_area_um2,3.77741e+06
kirkconnel,die_area_um2,7.77395e+06
kirkconnel,excepted_endpoints,39048
kirkconnel,exceptions,27
kirkconnel,hold_slack_ns,0.094863
kirkconnel,max_delays_ns,84.333
kirkconnel,multicycles,3
kirkconnel,period_ns,8.333
kirkconnel,power_mw,102.01
kirkconnel,setup_slack_ns,0.200268
kirkconnel,synth_cells,34922
kirkconnel,timed_endpoints,131629
kirkconnel,wire_length_um,3.64262e+06
kirkconnel_eco2,bench_bist_cycles,36929
kirkconnel_eco2,bench_bist_end_ns,597635
kirkconnel_eco2,bench_bist_start_ns,289916
kirkconnel_eco2,bench_dense_end_ns,1.70723e+06
kirkconnel_eco2,bench_dense_start_ns,145800
kirkconnel_eco2,bench_dropped_frames,0
kirkconnel_eco2,bench_trace_cycles,17808
kirkconnel_eco2,cell_area_um2,938925
kirkconnel_eco2,core_area_um2,3.77741e+06
kirkconnel_eco2,die_area_um2,7.77395e+06
kirkconnel_eco2,excepted_endpoints,38984
kirkconnel_eco2,exceptions,28
kirkconnel_eco2,hold_slack_ns,0.084922
kirkconnel_eco2,max_delays_ns,84.333
kirkconnel_eco2,multicycles,3
kirkconnel_eco2,period_ns,8.333
kirkconnel_eco2,power_mw,101.321
kirkconnel_eco2,setup_slack_ns,0.212978
kirkconnel_eco2,synth_cells,34674
kirkconnel_eco2,timed_endpoints,121678
kirkconnel_eco2,wire_length_um,3.61769e+06
