name,figure,value
qde,bench_aligned_outbound_rate_pct,99.9
qde,bench_inbound_rate_pct,98.05
qde,bench_inbound_transit_ns,15.49
qde,bench_offset31_inbound_rate_pct,100
qde,bench_offset31_outbound_rate_pct,97.73
qde,bench_outbound_rate_pct,95.58
qde,bench_outbound_transit_ns,22.75
qde,bench_read_latency_max_ns,187
qde,bench_read_latency_mean_ns,164.33
qde,bench_read_latency_ns,159
qde,cell_area_um2,26377.3
qde,core_area_um2,41582.6
qde,die_area_um2,43401
qde,excepted_endpoints,49506
qde,exceptions,37
qde,hold_slack_ns,0.005699
qde,max_delays_ns,18.28
qde,period_ns,1
qde,power_mw,150.869
qde,setup_slack_ns,0.003371
qde,synth_cells,187128
qde,timed_endpoints,191805
qde,wire_length_um,1.15006e+06
