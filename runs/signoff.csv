name,figure,value
qde,bench_aligned_outbound_rate_pct,100
qde,bench_inbound_rate_pct,100
qde,bench_inbound_transit_ns,15.49
qde,bench_offset31_inbound_rate_pct,100
qde,bench_offset31_outbound_rate_pct,98.46
qde,bench_outbound_rate_pct,97.06
qde,bench_outbound_transit_ns,12.11
qde,bench_read_latency_max_ns,185
qde,bench_read_latency_mean_ns,164.47
qde,bench_read_latency_ns,159
qde,cell_area_um2,26194.7
qde,core_area_um2,41582.6
qde,die_area_um2,43401
qde,excepted_endpoints,49110
qde,exceptions,37
qde,hold_slack_ns,0.006185
qde,max_delays_ns,18.28
qde,period_ns,1
qde,power_mw,151.033
qde,setup_slack_ns,0.009674
qde,synth_cells,186082
qde,timed_endpoints,191271
qde,wire_length_um,1.13022e+06
