# Abakan-QDE queued descriptor I/O engine, ASAP7, one flat level
kind = "block"
kit = "asap7"

# Ceiling at twice the planned size, which the first synthesis corrected from
# about 50,000 to about 145,000 cells
cells = 290000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power at full rate
[power]
macro_mw = { fakeregfile_128x64 = 3.0, fakeram7_128x64 = 4.0, fakeram_256x128 = 4.0 }

# Clocks: setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = ["core_clk", "core_pll_clk"]
modes = ["func", "shift", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["link_clk", "link_pll_clk"]
modes = ["func", "shift", "capture"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.0384]

[[timing.clock]]
name = ["fab_clk", "ahb_hclk"]
modes = ["func", "shift", "capture"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan and test pins, against the tester's pin edge
[[timing.port]]
name = ["scan_*", "test_*", "occ_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

# Host memory-fabric port, west, on core_clk
[[timing.port]]
name = ["hst_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Channel link port, east, on link_clk
[[timing.port]]
name = ["lnk_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

# AHB-Lite, north, on fab_clk
[[timing.port]]
name = ["ahb_*"]
modes = ["func", "capture"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

# Functional ports while shifting, if they are timed there at all
[[timing.port]]
name = ["hst_*", "lnk_*", "ahb_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6
optional = true

# Clock, reset and any other pins
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

# Sustained rate each way, in percent of link cycles that carry a beat (workload run)
[[goal]]
figure = "bench_outbound_rate_pct"
min = 100.0

[[goal]]
figure = "bench_inbound_rate_pct"
min = 100.0

# Host read latency at which the workload runs
[[goal]]
figure = "bench_read_latency_ns"
min = 159.0

# Edge-to-edge transit without backpressure (transit run)
[[goal]]
figure = "bench_outbound_transit_ns"
max = 16.0

[[goal]]
figure = "bench_inbound_transit_ns"
max = 16.0

# Outline fixed at RTL freeze: 170.10 x 255.15 um, two wide by three tall, from 53% utilization
[[goal]]
figure = "die_area_um2"
min = 43400.0
max = 43402.0
