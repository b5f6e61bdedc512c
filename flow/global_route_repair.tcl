# Abakan-QDE global routing, timing repair

set corners {SS FF TT}
source flow/common.tcl
read_db $build/09_2_clock.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints flow/qde.sdc
read_constraints flow/qde_repair.sdc
set_propagated_clock [all_clocks]
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/clock_repair.tcl

# Route again with the layer shares of the first session
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $build/reports/09_2_congestion_clock.rpt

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
