# Abakan-QDE global routing

set corners {SS FF TT}
source flow/common.tcl
read_db $build/09_1_cts.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints flow/qde.sdc
read_constraints flow/qde_repair.sdc
set_propagated_clock [all_clocks]
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build/reports

# Cut the signal nets of most loads into groups, each on its own copy of the driver, since the
# routed slew of those nets runs far above their estimate (the reasons are in flow/load_split.tcl)
source flow/load_split.tcl
split_loads 48 48 $build/reports/09_2_split.rpt
global_connect
legalize

# Route with part of each layer's tracks held back for the detailed router
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $build/reports/09_2_congestion.rpt -verbose

# Repair slew, capacitance and fanout on the routed wires
estimate_parasitics -global_routing
report_slack_summary $build/reports/09_2_slack_before_repair.txt
# Extraction after detailed routing gave up to 1.4% more slew than this estimate on a net of 51
# loads in the second routed pass (324 ps against the 320 ps limit at FF). In the slew margin pass
# the nets of up to 48 inputs came out at most 217.1 ps routed at FF, and the nets of more are split
# above, so slew is held 10% under its limit here.
repair_design -slew_margin 10
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build/reports/09_2_congestion_design.rpt

# Mend clock pins that the routed wires made slow, ahead of the timing repair that their new
# arrivals need. The target lies under the stage's bar of 54 ps at TT (flow/clock_slew.tcl),
# since detailed routing still adds to the clock nets.
source flow/clock_repair.tcl
repair_routed_clock_slew TT 50.0 3

# Hand over to a new session for timing repair
# The estimator that timing repair uses lost track of the clock round's edits made with odb
# (EST-0104 at the first repair_timing), so the rest of the stage reads the database afresh and
# routes it again (flow/global_route_repair.tcl).
write_db $build/09_2_clock.odb
