name,figure,value
kirkconnel,bench_bist_cycles,36925
kirkconnel,bench_bist_end_ns,429060
kirkconnel,bench_bist_start_ns,121369
kirkconnel,bench_dense_end_ns,1.72718e+06
kirkconnel,bench_dense_start_ns,160752
kirkconnel,bench_dropped_frames,0
kirkconnel,bench_trace_cycles,17808
kirkconnel,cell_area_um2,929016
kirkconnel,core_area_um2,3.77741e+06
kirkconnel,die_area_um2,7.77395e+06
kirkconnel,excepted_endpoints,38980
kirkconnel,exceptions,28
kirkconnel,hold_slack_ns,0.107884
kirkconnel,max_delays_ns,84.333
kirkconnel,multicycles,3
kirkconnel,period_ns,8.333
kirkconnel,power_mw,100.696
kirkconnel,setup_slack_ns,0.213387
kirkconnel,synth_cells,34646
kirkconnel,timed_endpoints,121310
kirkconnel,wire_length_um,3.60629e+06
kirkconnel_eco1,bench_bist_cycles,36925
kirkconnel_eco1,bench_bist_end_ns,429060
kirkconnel_eco1,bench_bist_start_ns,121369
kirkconnel_eco1,bench_dense_end_ns,1.72718e+06
kirkconnel_eco1,bench_dense_start_ns,160752
kirkconnel_eco1,bench_dropped_frames,0
kirkconnel_eco1,bench_trace_cycles,17808
kirkconnel_eco1,cell_area_um2,929377
kirkconnel_eco1,core_area_um2,3.77741e+06
kirkconnel_eco1,die_area_um2,7.77395e+06
kirkconnel_eco1,excepted_endpoints,38980
kirkconnel_eco1,exceptions,28
kirkconnel_eco1,hold_slack_ns,0.107893
kirkconnel_eco1,max_delays_ns,84.333
kirkconnel_eco1,multicycles,3
kirkconnel_eco1,period_ns,8.333
kirkconnel_eco1,power_mw,100.699
kirkconnel_eco1,setup_slack_ns,0.213387
kirkconnel_eco1,synth_cells,34771
kirkconnel_eco1,timed_endpoints,121310
kirkconnel_eco1,wire_length_um,3.61141e+06
