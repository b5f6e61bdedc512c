name,figure,value
qde,bench_aligned_outbound_rate_pct,100
qde,bench_inbound_rate_pct,100
qde,bench_inbound_transit_ns,15.49
qde,bench_mixed6_outbound_rate_pct,100
qde,bench_offset31_inbound_rate_pct,100
qde,bench_offset31_outbound_rate_pct,96.99
qde,bench_outbound_rate_pct,95.33
qde,bench_outbound_transit_ns,15.23
qde,bench_read_latency_max_ns,186
qde,bench_read_latency_mean_ns,166.7
qde,bench_read_latency_ns,159
qde,bench_short5_outbound_rate_pct,100
qde,cell_area_um2,27180
qde,core_area_um2,41582.6
qde,die_area_um2,43401
qde,excepted_endpoints,49934
qde,exceptions,37
qde,hold_slack_ns,0.00449
qde,max_delays_ns,18.28
qde,period_ns,1
qde,power_mw,153.634
qde,setup_slack_ns,0.003729
qde,synth_cells,193575
qde,timed_endpoints,196437
qde,wire_length_um,1.28616e+06
