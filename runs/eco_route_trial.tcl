# Trial of an ECO route with every other net held as special wiring (second routed pass).
# Run by hand on the second pass's build as:
#   QDE_BUILD=build/qde openroad -no_init -exit -threads 4 runs/eco_route_trial.tcl
# It reads the ECO database, adds hold buffers, routes their nets and restores the held wires
# (runs/second_pass.rst, Trials after the run). It is not part of the flow.
set corners {SS FF}
source flow/common.tcl
read_db $build/09_4_eco.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints flow/qde.sdc
read_constraints flow/qde_repair.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_parasitics
foreach corner $corners { read_spef -corner $corner $build/10_final.spef }
set block [ord::get_db_block]
file mkdir $build/eco_route_trial
puts "T [clock format [clock seconds]] loaded, hold [worst_slack -min]"; flush stdout
set before [dict create]
foreach i [$block getInsts] { dict set before [$i getName] [list [[$i getMaster] getName] {*}[$i getLocation]] }
global_route -start_incremental
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 2 -verbose
set held {}
foreach i [$block getInsts] {
  set n [$i getName]
  if {[dict exists $before $n] && [lindex [dict get $before $n] 0] eq [[$i getMaster] getName] && [$i getPlacementStatus] eq "PLACED"} {
    $i setPlacementStatus LOCKED; lappend held $i
  }
}
legalize
foreach i $held { $i setPlacementStatus PLACED }
global_route -end_incremental
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend touched [$net getName] }
}
puts "T [clock format [clock seconds]] touched [llength $touched]: [lrange $touched 0 10]"; flush stdout
# Hold every other routed net as special wiring
set held_nets {}
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set keep [odb::dbWire_create $net 1]
  $keep append $wire
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set s [$shape cget -shape]
      if {[$s isVia]} {
        set p [$shape cget -point]
        if {[$s getTechVia] ne "NULL"} {
          odb::dbSBox_create $swire [$s getTechVia] [$p x] [$p y] NONE
        } else {
          odb::dbSBox_create $swire [$s getVia] [$p x] [$p y] NONE
        }
      } else {
        odb::dbSBox_create $swire [$s getTechLayer] [$s xMin] [$s yMin] [$s xMax] [$s yMax] NONE
      }
    }
  }
  $net setSpecial
  $net clearGuides
  lappend held_nets [list $net $swire]
}
puts "T [clock format [clock seconds]] held [llength $held_nets] nets as special wiring"; flush stdout
# Swapped and new cells have no access points beside the old ones; the router then stops writing
# them back, so every instance's access points are computed again
foreach i [$block getInsts] {
  $i setPinAccessIdx -1
  foreach term [$i getITerms] { $term clearPrefAccessPoints }
}
set cleared 0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        set n [llength [$mpin getPinAccess]]
        for {set k 0} {$k < $n} {incr k} { $mpin clearPinAccess $k }
        incr cleared $n
      }
    }
  }
}
puts "T [clock format [clock seconds]] cleared $cleared pin access sets"; flush stdout
detailed_route -output_drc $build/eco_route_trial/drc.rpt -verbose 1
puts "T [clock format [clock seconds]] routed"; flush stdout
set restored 0
foreach item $held_nets {
  lassign $item net swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  set keep [$net getGlobalWire]
  if {$keep eq "NULL"} { continue }
  set wire [odb::dbWire_create $net]
  $wire append $keep
  odb::dbWire_destroy $keep
  incr restored
}
puts "T [clock format [clock seconds]] restored $restored wires"; flush stdout
puts "T [clock format [clock seconds]] routed? [design_is_routed]"; flush stdout
write_db $build/eco_route_trial/eco_routed.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_route_trial/eco_routed.spef
foreach corner $corners { read_spef -corner $corner $build/eco_route_trial/eco_routed.spef }
report_slack_summary $build/eco_route_trial/slack.txt
puts "T [clock format [clock seconds]] done"
