name,figure,value
qde,bench_aligned_outbound_rate_pct,90.59
qde,bench_inbound_rate_pct,71.9
qde,bench_inbound_transit_ns,15.49
qde,bench_offset31_inbound_rate_pct,76.61
qde,bench_offset31_outbound_rate_pct,89.7
qde,bench_outbound_rate_pct,89.7
qde,bench_outbound_transit_ns,12.07
qde,bench_read_latency_ns,159
qde,cell_area_um2,20154.6
qde,core_area_um2,41582.6
qde,die_area_um2,43401
qde,excepted_endpoints,42630
qde,exceptions,37
qde,hold_slack_ns,-0.010305
qde,max_delays_ns,18.28
qde,period_ns,1
qde,power_mw,131.393
qde,setup_slack_ns,0.002049
qde,synth_cells,143085
qde,timed_endpoints,146607
qde,wire_length_um,902671
