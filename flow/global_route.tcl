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

# Repair setup at the slow corner and hold at both, with the delay cells as at the clock tree
# The margins come from the third pass, from this estimate to the routed extraction. Core setup
# at SS fell by 22.3 ps at its worst endpoint, so setup takes 25 ps. Hold at FF fell by 25.6 ps
# at its worst, but by a median 1.5 ps and by over 15 ps at only 114 of 48,210 endpoints, 50 of
# them below one leaf whose routed wire was three times slower than its estimate. A 30 ps margin
# sent 23,975 endpoints to hold repair, at about 160 buffers a minute, so hold takes 15 ps.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 25 -verbose
repair_timing -hold -hold_margin 15 -setup_margin 25 -verbose
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build/reports/09_2_congestion_timing.rpt

# Repair hold once more on the rerouted wires
# Legalizing the first round's 1,355 hold buffers moved their neighbours, and hold at FF fell
# from the 15 ps reached to 8.8 ps on the RTL of 0781aa4. Both rounds keep the setup margin,
# since without it the hold buffers took core setup at SS from 25.0 to 7.0 ps.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 15 -setup_margin 25 -verbose
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build/reports/09_2_congestion_hold.rpt
check_placement -verbose

global_connect
check_constrained
write_db $build/09_2_groute.odb

# Report every pin over its slew or capacitance limit on the routed estimate, and the signal nets
# of most loads, before detailed routing
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators -digits 1 > $build/reports/09_2_design.rpt
set loads {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set inputs 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  lappend loads [list [$net getName] $inputs]
}
set report [open $build/reports/09_2_design.rpt a]
puts $report "Signal nets of most cell inputs:"
foreach pair [lrange [lsort -integer -decreasing -index 1 $loads] 0 9] {
  puts $report [format "  %-40s %d" {*}$pair]
}
close $report

# Report the routed estimate
estimate_parasitics -global_routing
set report $build/reports/09_2_timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_clock_skew -digits 1 > $build/reports/09_2_skew.rpt
report_slack_summary $build/reports/09_2_slack.txt

# Check every clock pin's slew at TT on the routed estimate
source flow/clock_slew.tcl
