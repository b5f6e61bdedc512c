# Trial of a load split on the routed database, with an incremental detailed route (slew margin
# pass's database). It is not part of the flow; runs/split_trial.rst gives its runs and why they
# were stopped. Run by hand from the top of a checkout whose build holds that pass's database:
#   QDE_BUILD=build/qde MALLOC_ARENA_MAX=2 openroad -no_init -exit -threads 8 runs/split_trial.tcl
# QDE_TRIAL_HOLD picks what the router is given besides the changed nets:
#   unset   every net keeps its wires and guides, and the router routes incrementally;
#   guides  every other routed net loses its guides, so that track assignment skips it;
#   fixed   as guides, and every other routed net's wires are marked FIXED during the route.
# QDE_TRIAL_NET names the net to split without the extraction, as the later runs did.
#
# A net whose routed wire takes a pin over its slew limit gets a second driver. The slew margin
# of the placement repair rests on the placement estimate, and the slew margin pass showed that
# the routed tree of one wide net can read 2.57 times that estimate (net17860: 84 gate inputs on
# one BUFx10, 129.5 ps estimated, 333.5 ps extracted at FF against 320 ps). So the trial reads
# the extracted wires, and for each net with a pin over its limit at SS or FF:
#  - the loads are cut in two at the median along the longer side of their box;
#  - the half farther from the driver moves to a copy of the driver, which takes the same inputs
#    and sits on the free sites nearest to that half's centre, with the placement's padding;
#  - only nets driven by a buffer or an inverter are split; any other is listed.
# The changed nets lose their wires, global routing routes them again, and the detailed router
# routes the design incrementally, keeping every other net's wires. With no net over its limit,
# the database is written unchanged and nothing is routed. The procedures up to read_db are those
# that flow/eco.tcl uses.

set corners {SS FF}
source flow/common.tcl
# Object names carry brackets, which a pattern would read as a character class
proc exact {name} {
  return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

# A path point's cell by name, or "" for a port
proc pin_cell {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

# An endpoint by name: a register pin, a memory's bus pin, or a port
# A bus pin's brackets index its bit, so it is found by its plain name.
proc endpoint_object {name} {
  set pin [get_pins -quiet [exact $name]]
  if {$pin eq ""} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      set pin ""
    }
  }
  if {$pin eq ""} {
    set pin [get_ports [exact $name]]
  }
  return $pin
}

# Every pin over its slew limit with its slack, from the checker's report; a line of the report
# that names a violation and cannot be read stops the stage
proc slew_violators {} {
  sta::with_output_to_variable text { report_check_types -max_slew -violators }
  set pins [dict create]
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      dict set pins $pin $slack
    } elseif {[string match "*VIOLATED*" $line]} {
      utl::error FLW 59 "a line of the slew report could not be read: $line"
    }
  }
  return $pins
}

read_db $build/09_3_route.odb
set hold [expr {[info exists ::env(QDE_TRIAL_HOLD)] ? $::env(QDE_TRIAL_HOLD) : ""}]
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints flow/qde.sdc
read_constraints flow/qde_repair.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_parasitics
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/reports

if {[info exists ::env(QDE_TRIAL_NET)]} {
  set violators [dict create $::env(QDE_TRIAL_NET) 0]
  set nets [dict create $::env(QDE_TRIAL_NET) 0]
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/09_3_split_input.spef
  foreach corner $corners {
    read_spef -corner $corner $build/09_3_split_input.spef
  }

  # The nets to split, each with its worst slew slack, from the pins over their limit
  set violators [slew_violators]
  set nets [dict create]
  dict for {name slack} $violators {
    set net [get_nets -quiet -of_objects [endpoint_object $name]]
    if {$net eq ""} {
      utl::error FLW 60 "the pin $name over its slew limit has no net"
    }
    set net_name [get_full_name $net]
    if {![dict exists $nets $net_name] || $slack < [dict get $nets $net_name]} {
      dict set nets $net_name $slack
    }
  }
}
puts "Pins over their slew limit: [dict size $violators], on [dict size $nets] nets"

set report [open $build/reports/09_3_split.txt w]
puts $report "# Nets split on the routed database: net, loads, worst slew slack (ps), driver, master,\
  copy, loads moved to the copy, the copy's location (um)"
puts $report "# Pins over their slew limit on the routed extraction before the split: [dict size $violators]"

if {![dict size $nets]} {
  puts $report "# No net is over its slew limit; nothing is split or routed"
  close $report
  write_db $build/09_3_split.odb
  exit
}

# Occupied intervals of each row, in database units, with every instance's padding
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set padding [expr {$cell_padding * $site_width}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set row_bottom [lindex $rows 0 0]
set row_height [expr {[lindex $rows 0 1] - $row_bottom}]
foreach row $rows {
  lassign $row ry0 ry1
  if {$ry1 - $ry0 != $row_height || ($ry0 - $row_bottom) % $row_height} {
    utl::error FLW 63 "the rows are not all of one height on one grid"
  }
}
set occupied [dict create]
# Rows may be cut around the memories, so the intervals are kept by the rows' bottom edge
proc occupy {x0 y0 x1 y1} {
  global occupied row_bottom row_height
  set first [expr {max(0, ($y0 - $row_bottom) / $row_height)}]
  set last [expr {($y1 - 1 - $row_bottom) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend occupied [expr {$row_bottom + $index * $row_height}] [list $x0 $x1]
  }
}
foreach instance [$block getInsts] {
  set box [$instance getBBox]
  set pad [expr {[[$instance getMaster] getType] eq "CORE" ? $padding : 0}]
  occupy [expr {[$box xMin] - $pad}] [$box yMin] [expr {[$box xMax] + $pad}] [$box yMax]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The free location nearest to a point for a cell of the given width and height, padded
proc free_location {x y width height} {
  global rows occupied padding site_width
  set best {}
  foreach row $rows {
    lassign $row ry0 ry1 rx0 rx1 orient
    if {$ry1 - $ry0 != $height} continue
    set dy [expr {abs($ry0 + $height / 2 - $y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} continue
    set taken [lsort -integer -index 0 [expr {[dict exists $occupied $ry0] ? [dict get $occupied $ry0] : {}}]]
    # Walk the gaps between the row's occupied intervals
    set start $rx0
    foreach interval [concat $taken [list [list $rx1 $rx1]]] {
      lassign $interval x0 x1
      set low [expr {$start + $padding}]
      set high [expr {min($x0, $rx1) - $padding - $width}]
      # Site-aligned left edges inside the gap
      set low [expr {$rx0 + (($low - $rx0 + $site_width - 1) / $site_width) * $site_width}]
      set high [expr {$rx0 + (($high - $rx0) / $site_width) * $site_width}]
      if {$high >= $low} {
        set want [expr {$x - $width / 2}]
        set left [expr {$rx0 + round(double($want - $rx0) / $site_width) * $site_width}]
        set left [expr {max($low, min($high, $left))}]
        set cost [expr {abs($left + $width / 2 - $x) + $dy}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $left $ry0 $orient]
        }
      }
      set start [expr {max($start, $x1)}]
    }
  }
  if {$best eq ""} {
    utl::error FLW 61 "no free sites for a cell of [expr {$width / double($::dbu)}] um"
  }
  return [lrange $best 1 end]
}

# A pin's location: the middle of its shapes
proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre {points} {
  set n [llength $points]
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 1]
    incr y [lindex $point 2]
  }
  return [list [expr {$x / $n}] [expr {$y / $n}]]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

global_route -start_incremental
set split 0
set changed {}
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
dict for {net_name slack} $nets {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set why ""
  if {$driver eq "NULL"} {
    set why "no cell drives it"
  } elseif {[$net getSigType] ne "SIGNAL"} {
    set why "it is a [$net getSigType] net"
  } else {
    set instance [$driver getInst]
    set master [$instance getMaster]
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set why "its driver [$master getName] is not a buffer or an inverter"
    } elseif {[llength $loads] < 2} {
      set why "it has one load"
    }
  }
  if {$why ne ""} {
    puts $report "# $net_name not split: $why"
    continue
  }

  # Cut the loads at the median along the longer side of their box
  set points [lmap iterm $loads { list $iterm {*}[pin_xy $iterm] }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set low [lrange $points 0 [expr {$half - 1}]]
  set high [lrange $points $half end]
  lassign [pin_xy $driver] dx dy
  if {[distance [centre $low] [list $dx $dy]] <= [distance [centre $high] [list $dx $dy]]} {
    set moved $high
  } else {
    set moved $low
  }
  lassign [centre $moved] cx cy

  # The copy, on the free sites nearest to its loads' centre
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [free_location $cx $cy $width $height] left bottom orient
  set name "split_[$instance getName]"
  set copy [odb::dbInst_create $block $master $name]
  $copy setOrient $orient
  $copy setLocation $left $bottom
  $copy setPlacementStatus PLACED
  occupy [expr {$left - $padding}] $bottom [expr {$left + $width + $padding}] [expr {$bottom + $height}]
  foreach iterm [$instance getITerms] {
    set mterm [$iterm getMTerm]
    set from [$iterm getNet]
    if {$from eq "NULL" || [$mterm getIoType] eq "OUTPUT"} continue
    [$copy findITerm [$mterm getName]] connect $from
  }
  set new_net [odb::dbNet_create $block "split_$net_name"]
  [$copy findITerm [[$driver getMTerm] getName]] connect $new_net
  foreach point $moved {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $new_net
  }
  lappend changed [$net getName] [$new_net getName]
  foreach iterm [$copy getITerms] {
    if {[$iterm isInputSignal]} {
      lappend changed [[$iterm getNet] getName]
    }
  }
  incr split
  puts $report [format "%s %d %.1f %s %s %s %d %.3f %.3f" $net_name [llength $loads] $slack \
    [$instance getName] [$master getName] $name [llength $moved] \
    [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}]]
}
close $report
puts "Nets split: $split"
if {!$split} {
  write_db $build/09_3_split.odb
  exit
}
global_connect
check_placement -verbose

# Route the changed nets again: global routing makes their guides, and the detailed router routes
# every net without wires and then repairs any violation, as in flow/detail_route.tcl
global_route -end_incremental
foreach name [lsort -unique $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set held_nets {}
if {$hold ne ""} {
  foreach net [$block getNets] {
    if {[lsearch -exact $changed [$net getName]] < 0 && [$net getWire] ne "NULL"} {
      $net clearGuides
      if {$hold eq "fixed"} {
        $net setWireType FIXED
        lappend held_nets $net
      }
    }
  }
}
detailed_route \
  -output_drc $build/reports/09_3_split_drc.rpt \
  -drc_report_iter_step 10 \
  -or_seed 42 \
  -verbose 1
foreach net $held_nets {
  $net setWireType ROUTED
}
check_antennas -report_file $build/reports/09_3_split_antennas.rpt
if {![design_is_routed]} {
  utl::error FLW 62 "some nets are not routed after the split"
}
write_db $build/09_3_split.odb
