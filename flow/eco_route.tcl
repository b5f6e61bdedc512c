# Abakan-QDE ECO route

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
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $build/reports

# Note every cell's master and place
set before [dict create]
foreach instance [$block getInsts] {
  dict set before [$instance getName] [list [[$instance getMaster] getName] {*}[$instance getLocation]]
}

# Record the nets that change from here on
global_route -start_incremental

# 1. Clock leaf splits
# Give each listed group of leaf loads a copy of its driver, fed by the driver's own net.
set list [open $build/reports/09_5_clock_split.txt]
set splits 0
set moved 0
set net ""
while {[gets $list line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  # Names may carry backslashes, so the line is split on spaces, not read as a Tcl list
  set fields [split $line " "]
  switch -- [lindex $fields 0] {
    net {
      if {[llength $fields] != 4} {
        utl::error FLW 72 "09_5_clock_split.txt has a net line that is not net, worst slew, groups: $line"
      }
      set net [$block findNet [lindex $fields 1]]
      if {$net eq "NULL"} {
        utl::error FLW 73 "09_5_clock_split.txt names net [lindex $fields 1], which the database lacks"
      }
      set driver [$net getFirstOutput]
      set driver_inst [$driver getInst]
      set master [$driver_inst getMaster]
      set input [$driver_inst findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        utl::error FLW 74 "the driver [$driver_inst getName] of [$net getName] has no fed input A"
      }
      set feed [$input getNet]
      set copy 0
    }
    group {
      if {[llength $fields] != 3 || $net eq ""} {
        utl::error FLW 72 "09_5_clock_split.txt has a group line out of place: $line"
      }
      incr copy
      set name [$driver_inst getName]_split$copy
      if {[$block findInst $name] ne "NULL" || [$block findNet [$net getName]_split$copy] ne "NULL"} {
        utl::error FLW 75 "$name or its net already exists"
      }
      set new_inst [odb::dbInst_create $block $master $name]
      set new_net [odb::dbNet_create $block [$net getName]_split$copy]
      $new_net setSigType CLOCK
      [$new_inst findITerm A] connect $feed
      [$new_inst findITerm Y] connect $new_net
      # Place at the group's centre, for legalization to settle
      set x [expr {[lindex $fields 1] - [$master getWidth] / 2}]
      set y [expr {[lindex $fields 2] - [$master getHeight] / 2}]
      $new_inst setOrient R0
      $new_inst setLocation $x $y
      $new_inst setPlacementStatus PLACED
      incr splits
    }
    load {
      if {[llength $fields] != 3 || $net eq "" || $copy == 0} {
        utl::error FLW 72 "09_5_clock_split.txt has a load line out of place: $line"
      }
      set instance [$block findInst [lindex $fields 1]]
      if {$instance eq "NULL"} {
        utl::error FLW 73 "09_5_clock_split.txt names [lindex $fields 1], which the database lacks"
      }
      set iterm [$instance findITerm [lindex $fields 2]]
      if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
        utl::error FLW 76 "[lindex $fields 1]/[lindex $fields 2] is not a load of [$net getName]"
      }
      $iterm disconnect
      $iterm connect $new_net
      incr moved
    }
    default {
      utl::error FLW 72 "09_5_clock_split.txt has a line that the stage cannot read: $line"
    }
  }
}
close $list
global_connect
puts "Clock leaf copies: $splits, loads moved to them: $moved"

# Load placement estimates, then the ECO's extraction over them
# The edits above come first, since the resizer refuses to start with nets changed after an
# estimate (EST-0104). The new nets keep their placement estimate and every other net its
# extracted wire; the split nets keep theirs too, with the branches to their moved loads.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build/09_4_routed.spef
}
report_slack_summary $build/reports/09_5_slack_before.txt

# 2. Hold repair at both corners, with the delay cells free for it
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 3 -verbose
report_slack_summary $build/reports/09_5_slack.txt

# 3. Legalize the new cells with every old one locked
set held_cells {}
foreach instance [$block getInsts] {
  if {[dict exists $before [$instance getName]] && [$instance getPlacementStatus] eq "PLACED"} {
    $instance setPlacementStatus LOCKED
    lappend held_cells $instance
  }
}
legalize
foreach instance $held_cells {
  $instance setPlacementStatus PLACED
}
set added 0
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  if {[dict get $before $name] ne [list [[$instance getMaster] getName] {*}[$instance getLocation]]} {
    utl::error FLW 60 "the ECO route changed or moved $name, which it must leave as it was"
  }
}
if {[llength [$block getInsts]] - $added != [dict size $before]} {
  utl::error FLW 54 "the ECO route removed cells"
}
puts "Cells added: $added"

# Route the changed nets globally, which takes their old wires off
global_route -end_incremental
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend touched [$net getName]
  }
}
puts "Nets to route: [llength $touched]"

# Hold every other routed net as special wiring, its wire kept in the net's global-wire slot
# An incremental detailed route that may rip up any wire grew past 43 GB on this block, and it
# moves signed-off wires. Held as special wiring, they stay as they are.
set held_nets {}
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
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
puts "Nets held as special wiring: [llength $held_nets]"

# Clear every access point, since the router writes no wire for a new cell's nets otherwise
foreach instance [$block getInsts] {
  $instance setPinAccessIdx -1
  foreach term [$instance getITerms] {
    $term clearPrefAccessPoints
  }
}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        set n [llength [$mpin getPinAccess]]
        for {set k 0} {$k < $n} {incr k} {
          $mpin clearPinAccess $k
        }
      }
    }
  }
}

# Route in detail, with the seed fixed
detailed_route -output_drc $build/reports/09_5_route_drc.rpt -or_seed 42 -verbose 1

# 4. Put the held wires back
foreach item $held_nets {
  lassign $item net swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set keep [$net getGlobalWire]
  if {$keep eq "NULL"} {
    utl::error FLW 77 "the held wire of [$net getName] was lost"
  }
  set wire [odb::dbWire_create $net]
  $wire append $keep
  odb::dbWire_destroy $keep
}
puts "Held wires put back: [llength $held_nets]"

# Stop on any open net
check_antennas -report_file $build/reports/09_5_antennas.rpt
if {![design_is_routed]} {
  utl::error FLW 61 "some nets are not routed after the ECO route"
}
write_db $build/09_5_route.odb
