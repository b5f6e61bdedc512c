# Abakan-QDE placement

source flow/common.tcl
read_db $build/07_global.odb
set_dont_use $dont_use_cells
read_constraints flow/qde.sdc
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Put each clock controller at the centre of its domain's registers
set count [dict create]
set sum_x [dict create]
set sum_y [dict create]
foreach instance [$block getInsts] {
  if {![string match SDFH* [[$instance getMaster] getName]]} continue
  set domain [clock_domain $instance]
  set box [$instance getBBox]
  dict incr count $domain
  dict incr sum_x $domain [$box xMin]
  dict incr sum_y $domain [$box yMin]
}
set centres [dict create]
dict for {domain number} $count {
  set x [expr {[dict get $sum_x $domain] / $number}]
  set y [expr {[dict get $sum_y $domain] / $number}]
  dict set centres $domain $x
  foreach instance [$block getInsts] {
    if {[string match "u_occ_$domain.*" [$instance getName]]} {
      $instance setLocation $x $y
    }
  }
  puts [format "Controller of %s placed at %.1f %.1f um" $domain [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Move each PLL clock pin along the south edge to beneath its controller, clear of the other pins
set taken {}
foreach term [$block getBTerms] {
  set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  if {[$box yMin] == [[$block getDieArea] yMin] && [$term getName] ni {core_pll_clk link_pll_clk}} {
    lappend taken [$box xMin]
  }
}
set clearance [expr {round(0.25 * $dbu)}]
foreach {port domain} {core_pll_clk core link_pll_clk link} {
  set x [dict get $centres $domain]
  foreach other [lsort -integer $taken] {
    if {abs($other - $x) < $clearance} {
      set x [expr {$other + $clearance}]
    }
  }
  lappend taken $x
  place_pin -pin_name $port -layer $pin_layer_end -location [list [expr {double($x) / $dbu}] 0.12] \
    -pin_size {0.024 0.24} -force_to_die_boundary
}

# Stitch the scan chains by location
source flow/scan_stitch.tcl

# Repair slew, capacitance and fanout, then legalize
estimate_parasitics -placement
repair_design -slew_margin $placement_slew_margin
legalize
check_placement -verbose

# Check that every supply pin and every endpoint is reached
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_constrained
write_db $build/08_place.odb

# Report timing at the slow corner, with OCV and uncertainty
estimate_parasitics -placement
file mkdir $build/reports
set report $build/reports/08_place_timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report

# Summarize each clock's worst slacks and the sum of its setup misses (TNS)
report_slack_summary $build/reports/08_place_slack.txt

# Draw the placed layout
set image $build/08_place.png
gui::show "source flow/layout_image.tcl" false
