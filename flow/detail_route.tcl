# Abakan-QDE detailed routing

source flow/common.tcl
read_db $build/09_2_groute.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build/reports

# Route, with the seed fixed so that a run repeats at the same thread count
detailed_route \
  -output_drc $build/reports/09_3_route_drc.rpt \
  -drc_report_iter_step 10 \
  -or_seed 42 \
  -verbose 1

# Stop on any net left open
check_antennas -report_file $build/reports/09_3_antennas.rpt
if {![design_is_routed]} {
  utl::error FLW 50 "some nets are not routed"
}
write_db $build/09_3_route.odb
