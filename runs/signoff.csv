name,figure,value
kirkconnel,bench_bist_cycles,36925
kirkconnel,bench_bist_end_ns,429060
kirkconnel,bench_bist_start_ns,121369
kirkconnel,bench_dense_end_ns,1.72718e+06
kirkconnel,bench_dense_start_ns,160752
kirkconnel,bench_dropped_frames,0
kirkconnel,bench_trace_cycles,17808
kirkconnel,cell_area_um2,938925
kirkconnel,core_area_um2,3.77741e+06
kirkconnel,die_area_um2,7.77395e+06
kirkconnel,excepted_endpoints,38980
kirkconnel,exceptions,28
kirkconnel,hold_slack_ns,0.084899
kirkconnel,max_delays_ns,84.333
kirkconnel,multicycles,3
kirkconnel,period_ns,8.333
kirkconnel,power_mw,101.37
kirkconnel,setup_slack_ns,0.212978
kirkconnel,synth_cells,34688
kirkconnel,timed_endpoints,121670
kirkconnel,wire_length_um,3.61291e+06
