# Abakan-QDE timing ECO

set corners {SS FF}
source flow/common.tcl
read_db $build/09_3_route.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints flow/qde.sdc
read_constraints flow/qde_repair.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_parasitics
set block [ord::get_db_block]
file mkdir $build/reports

# Extract the routed wires and load them at each corner
# One read_spef without a corner would leave the fast corner on the first corner's values.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/09_4_routed.spef
foreach corner $corners {
  read_spef -corner $corner $build/09_4_routed.spef
}
report_slack_summary $build/reports/09_4_slack_before.txt

# Note every cell's master and place before the repair
set before [dict create]
foreach instance [$block getInsts] {
  dict set before [$instance getName] [list [[$instance getMaster] getName] {*}[$instance getLocation]]
}

# Repair setup at the slow corner and hold at both on the extracted wires
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
global_route -start_incremental
# Pin swaps, cloning and buffer removal would change nets without changing the cells that
# drive them, so they are left out to keep the rerouted set exact.
repair_timing -setup -setup_margin 2 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 4 -verbose

# Legalize the new and resized cells only, holding the rest in place
set held {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$instance getMaster] getName]
      && [$instance getPlacementStatus] eq "PLACED"} {
    $instance setPlacementStatus LOCKED
    lappend held $instance
  }
}
legalize
foreach instance $held {
  $instance setPlacementStatus PLACED
}

# Take the wires off every net of a new, resized or moved cell
set touched {}
set changed 0
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$instance getMaster] getName] {*}[$instance getLocation]]} {
    continue
  }
  incr changed
  foreach term [$instance getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "Cells changed by the repair: $changed, nets to route again: [dict size $touched]"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Route the changed nets again
if {$changed > 0} {
  global_route -end_incremental -congestion_report_file $build/reports/09_4_congestion.rpt
  detailed_route \
    -output_drc $build/reports/09_4_route_drc.rpt \
    -or_seed 42 \
    -verbose 1
} else {
  global_route -end_incremental
}
check_antennas -report_file $build/reports/09_4_antennas.rpt
if {![design_is_routed]} {
  utl::error FLW 51 "some nets are not routed after the ECO"
}
global_connect
check_placement -verbose
write_db $build/09_4_eco.odb

# Report the repaired timing on newly extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/09_4_eco.spef
foreach corner $corners {
  read_spef -corner $corner $build/09_4_eco.spef
}
report_slack_summary $build/reports/09_4_slack.txt
