name,figure,value
ptw_top,bench_bypass_latency_cycles,6
ptw_top,bench_drain_rate_pct,99
ptw_top,bench_hit_throughput_pct,100
ptw_top,cell_area_um2,8097.48
ptw_top,core_area_um2,29131.6
ptw_top,die_area_um2,29919.5
ptw_top,excepted_endpoints,5290
ptw_top,exceptions,14
ptw_top,hold_slack_ns,0.010244
ptw_top,max_delays_ns,1.111
ptw_top,period_ns,1.111
ptw_top,power_mw,109.237
ptw_top,setup_slack_ns,0.017469
ptw_top,synth_cells,57586
ptw_top,timed_endpoints,36952
ptw_top,wire_length_um,565468
ptw_top_eco,bench_bypass_latency_cycles,6
ptw_top_eco,bench_drain_rate_pct,99
ptw_top_eco,bench_hit_throughput_pct,100
ptw_top_eco,bench_parity_errors_counted,2
ptw_top_eco,bench_parity_hit_latency_cycles,6
ptw_top_eco,cell_area_um2,8208.18
ptw_top_eco,core_area_um2,29131.6
ptw_top_eco,die_area_um2,29919.5
ptw_top_eco,excepted_endpoints,5326
ptw_top_eco,exceptions,14
ptw_top_eco,hold_slack_ns,0.010624
ptw_top_eco,max_delays_ns,1.111
ptw_top_eco,period_ns,1.111
ptw_top_eco,power_mw,109.277
ptw_top_eco,setup_slack_ns,0.017132
ptw_top_eco,synth_cells,58081
ptw_top_eco,timed_endpoints,37040
ptw_top_eco,wire_length_um,573526
