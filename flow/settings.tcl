# Abakan-QDE flow settings

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set flavours {L R SL}
set memory_masters {fakeram7_128x64 fakeram_256x128 fakeregfile_128x64}
set site asap7sc7p5t

# Cells kept out of synthesis and repair: the stock list less the scan flops and clock gates it
# bars, plus DFFHQx4, which has no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}

# Floorplan
# The die is a whole number of 0.54 by 0.81 um steps, which keeps it exactly two by three
# and its edges on the site and row grid.
set target_utilization 0.53
set core_margin 2.16
set die_step_x 0.54
set die_step_y 0.81

# Outline frozen at RTL freeze, from 53% utilization of the frozen RTL
set die_outline {170.10 255.15}

# Macro placement, as fractions of the core
set memory_halo 1.08
set control_column 0.30
set staging_centre 0.62

# Pins
set pin_layer_side M4
set pin_layer_end M5
set core_clock_position 0.31
set link_clock_position 0.81

# Power grid
set rail_pitch 0.54
set tap_distance 25

# Scan
set scan_chains 16

# Placement
# One free site each side of every cell gives the router room to reach the M1 pins from M2:
# without it the first detailed routing of the first pass ended with 44,221 violations, nine
# tenths of them end-of-line and spacing on M2 and M3 over the densest logic.
set placement_density 0.62
set cell_padding 1

# Slew margin of the design repair at placement
# The release pass's net22909 (one BUFx10 for 100 gate inputs in an 8 x 37 um box) read 221.8 ps
# on the placement estimate and 368.1 ps at SS in sign-off's extraction, 1.66 times as much, and
# global routing's estimate, repaired 10% under the limit, did not catch it. A margin of 40% holds
# every pin to 192 ps on the placement estimate, which at that ratio reaches 319 ps routed. On the
# placement of that pass's RTL and flow, 202 nets had pins over 192 ps. A fanout limit of 32 loads
# in its place split 1,285 nets with BUFx2 chains and took core setup at placement from -10.6 to
# -320.6 ps.
set placement_slew_margin 40

# Routing layers, with M8 and M9 left to the power grid
set signal_layers M2-M7
set clock_layers M5-M7

# Share of each layer's tracks that global routing holds back for the detailed router
# The first pass held back a quarter of every layer and put two thirds of the wire on M2 and
# M3, where the pins are reached; holding back more there moves long wires up to M4 and M5.
set layer_adjustments {M2 0.55 M3 0.45 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
