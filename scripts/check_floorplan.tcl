# Abakan-QDE floorplan and scan check

source flow/settings.tcl

# Targets of the specification
set wanted_utilization 53.0
set wanted_chains 16
set top_signal_layer M7
set supply_pin_layer M9

# Build folder and placed database
set build [expr {[info exists ::env(QDE_BUILD)] ? $::env(QDE_BUILD) : "build/qde"}]
set placed [expr {[info exists ::env(QDE_PLACED)] ? $::env(QDE_PLACED) : "$build/08_place.odb"}]
set passed 0
set failed 0

# Print one finding and count it
proc judge {name holds detail} {
  global passed failed
  if {$holds} {
    incr passed
    puts "PASS  $name: $detail"
  } else {
    incr failed
    puts "FAIL  $name: $detail"
  }
}

# Flow settings against the targets
judge settings [expr {abs(100.0 * $target_utilization - $wanted_utilization) < 0.01 && $scan_chains == $wanted_chains
  && [lindex [split $signal_layers -] end] eq $top_signal_layer && [lindex [split $clock_layers -] end] eq $top_signal_layer
  && $memory_halo > 0}] \
  "utilization $target_utilization, $scan_chains chains, signals on $signal_layers, clocks on $clock_layers, halo $memory_halo um"

foreach file [list $build/02_floorplan.odb $placed] {
  if {![file exists $file]} {
    puts "FAIL  inputs: $file is missing"
    exit 1
  }
}

# Utilization at the floorplan: synthesized cells and memories over the core
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $build/02_floorplan.odb
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]

# Hold the die to the outline frozen at RTL freeze, which came from 53% utilization
# RTL changed after the freeze raises the utilization, never the die.
set floorplan_die [$block getDieArea]
lassign $die_outline frozen_width frozen_height
judge "frozen outline" [expr {[$floorplan_die dx] == round($frozen_width * $dbu) && [$floorplan_die dy] == round($frozen_height * $dbu)}] \
  [format "die %.2f x %.2f um, frozen at %.2f x %.2f um; %.2f%% utilization at the floorplan (%.0f%% at RTL freeze)" \
  [expr {[$floorplan_die dx] / double($dbu)}] [expr {[$floorplan_die dy] / double($dbu)}] $frozen_width $frozen_height \
  $utilization $wanted_utilization]
set floorplan_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# Open the placed design
read_db $placed
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Outline two wide by three tall, unchanged since the floorplan
judge outline [expr {2 * [$die dy] == 3 * [$die dx]}] [format "die %.2f x %.2f um" $die_width $die_height]
judge core [expr {$floorplan_core eq [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]}] \
  "core area the same as at the floorplan"

# Memories: count, orientation and the side their pins face
set memories {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    lappend memories $instance
  }
}
judge memories [expr {[llength $memories] == 10}] "[llength $memories] memories, 10 expected"
foreach instance $memories {
  set name [$instance getName]
  set master [[$instance getMaster] getName]
  set box [$instance getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set sum 0.0
  set count 0
  foreach term [$instance getITerms] {
    if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$term getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  set facing [expr {$sum / $count < $centre ? "west" : "east"}]
  set wanted [expr {[string match u_out_stage* $name] ? "west" : "east"}]
  judge "orientation $name" [expr {$facing eq $wanted}] "[$instance getOrient], pins face $facing, $wanted expected"
}

# Memory places: the prefetch buffer across the mid-line, the state table on it, the staging pair near 62% of the width
foreach instance $memories {
  set box [$instance getBBox]
  set master [[$instance getMaster] getName]
  switch $master {
    fakeram_256x128 {
      set middle [expr {([$core yMin] + [$core yMax]) / 2}]
      judge "place prefetch" [expr {[$box yMin] < $middle && $middle < [$box yMax]}] "spans the mid-line of the core"
      set prefetch $box
    }
    fakeram7_128x64 {
      set state $box
    }
    fakeregfile_128x64 {
      lappend staging $box
    }
  }
}
judge "place state table" [expr {[$state yMin] >= [$prefetch yMax] && [$state xMin] == [$prefetch xMin]}] "stacked on the prefetch buffer"
set west [tcl::mathfunc::min {*}[lmap box $staging { $box xMin }]]
set east [tcl::mathfunc::max {*}[lmap box $staging { $box xMax }]]
set share [expr {(($west + $east) / 2.0 - [$core xMin]) / [$core dx]}]
judge "place staging" [expr {abs($share - $staging_centre) <= 0.03}] [format "pair centred at %.1f%% of the core width" [expr {100 * $share}]]

# Keep-outs: a halo on every memory, with no row and no cell inside it
set wanted [expr {round($memory_halo * $dbu)}]
foreach instance $memories {
  set halo [$instance getHalo]
  set name [$instance getName]
  if {$halo eq "NULL"} {
    judge "halo $name" 0 "no halo"
    continue
  }
  set sides [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  judge "halo $name" [expr {[tcl::mathfunc::min {*}$sides] >= $wanted}] "halo $sides dbu, at least $wanted"
  set box [$instance getBBox]
  set x1 [expr {[$box xMin] - [$halo xMin]}]
  set y1 [expr {[$box yMin] - [$halo yMin]}]
  set x2 [expr {[$box xMax] + [$halo xMax]}]
  set y2 [expr {[$box yMax] + [$halo yMax]}]
  set intruders {}
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x2 && $x1 < [$area xMax] && [$area yMin] < $y2 && $y1 < [$area yMax]} {
      lappend intruders [$row getName]
    }
  }
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set area [$other getBBox]
    if {[$area xMin] < $x2 && $x1 < [$area xMax] && [$area yMin] < $y2 && $y1 < [$area yMax]} {
      lappend intruders [$other getName]
    }
  }
  judge "keep-out $name" [expr {![llength $intruders]}] "[llength $intruders] rows or cells inside the halo [lrange $intruders 0 2]"
}

# Pin sides by prefix
set edges {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  switch -glob $name {
    hst_* { set wanted west }
    lnk_* { set wanted east }
    ahb_* { set wanted north }
    default { set wanted south }
  }
  if {$side ne $wanted} {
    lappend edges "$name $side"
  }
}
judge pins [expr {![llength $edges]}] "[llength $edges] ports off their edge [lrange $edges 0 3]"

# Routing layers: signals to M7, and M8 and M9 for the supplies alone
set top [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
set high {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set supply [expr {[$term getSigType] in {POWER GROUND}}]
      if {(!$supply && $level > $top) || ($supply && [[$box getTechLayer] getName] ne $supply_pin_layer)} {
        lappend high "[$term getName] [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > $top} {
      lappend high "[$net getName] [[$shape getTechLayer] getName]"
      break
    }
  }
}
judge layers [expr {![llength $high]}] "[llength $high] signal pins or wires above M7, or supply pins off M9 [lrange $high 0 3]"
set straps 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq $supply_pin_layer} {
        incr straps
      }
    }
  }
}
judge "supply straps" [expr {$straps > 0}] "$straps M9 supply shapes"

# Find the controller whose clock reaches a flop, through any buffers on the way
proc clock_domain {instance} {
  set net [[$instance findITerm CLK] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set source [[$net getFirstOutput] getInst]
    if {[regexp {^u_occ_(\w+)\.} [$source getName] -> domain]} {
      return $domain
    }
    set inputs {}
    foreach term [$source getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Find the scan input or the output gate that a net feeds, through buffers
proc follow {net} {
  set found {}
  set waiting [expr {$net eq "NULL" ? {} : [list $net]}]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set instance [$term getInst]
      set pin [[$term getMTerm] getName]
      if {$pin eq "SI" || [string match scan_out_gate_* [$instance getName]]} {
        lappend found $instance
      } elseif {[regexp {^(BUF|HB)} [[$instance getMaster] getName]]} {
        foreach out [$instance getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend waiting [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# Clock controllers at their domains' centres of registers, with the PLL clock pins beneath them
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
set reach [expr {0.1 * [$die dx]}]
foreach {domain port} {core core_pll_clk link link_pll_clk fab ahb_hclk} {
  set output [$block findInst "u_occ_$domain.u_output_or.u_cell"]
  if {$output eq "NULL" || ![dict exists $count $domain]} {
    judge "controller $domain" 0 "no controller output or no registers"
    continue
  }
  set box [$output getBBox]
  set x [expr {[dict get $sum_x $domain] / [dict get $count $domain]}]
  set y [expr {[dict get $sum_y $domain] / [dict get $count $domain]}]
  set distance [expr {hypot([$box xMin] - $x, [$box yMin] - $y)}]
  judge "controller $domain" [expr {$distance <= $reach}] \
    [format "%.1f um from the centre of its registers, at most %.1f" [expr {$distance / $dbu}] [expr {$reach / $dbu}]]
  if {$port ne "ahb_hclk"} {
    set pin [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
    set offset [expr {abs([$pin xMin] - [$box xMin])}]
    judge "clock pin $port" [expr {$offset <= 5 * $dbu}] [format "%.1f um beside its controller, at most 5" [expr {double($offset) / $dbu}]]
  }
}

# Scan chains: trace each from its input pin to its output pin
set domains [dict create]
set chained [dict create]
set faults {}
for {set chain 0} {$chain < $wanted_chains} {incr chain} {
  set term [$block findBTerm "scan_in\[$chain\]"]
  if {$term eq "NULL"} {
    lappend faults "scan_in\[$chain\] missing"
    continue
  }
  set next [follow [$term getNet]]
  set length 0
  set seen {}
  set last ""
  while {[llength $next] == 1 && ![string match scan_out_gate_* [[lindex $next 0] getName]]} {
    set flop [lindex $next 0]
    if {[dict exists $chained [$flop getName]]} {
      lappend faults "[$flop getName] on two chains"
      break
    }
    dict set chained [$flop getName] $chain
    dict set seen [clock_domain $flop] 1
    incr length
    set last $flop
    set next [follow [[$flop findITerm QN] getNet]]
  }
  if {[llength $next] != 1} {
    lappend faults "chain $chain forks or stops after $length flops"
    continue
  }
  set gate [lindex $next 0]
  set output [[$gate findITerm Y] getNet]
  for {set step 0} {$step < 4 && ![llength [$output getBTerms]]} {incr step} {
    foreach term [$output getITerms] {
      if {[$term isInputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
        set output [[[$term getInst] findITerm Y] getNet]
      }
    }
  }
  set reached [lmap pin [$output getBTerms] { $pin getName }]
  if {[llength $reached] != 1 || [lindex $reached 0] ne "scan_out\[$chain\]"} {
    lappend faults "chain $chain ends on $reached"
  }
  if {[dict size $seen] != 1} {
    lappend faults "chain $chain crosses domains [dict keys $seen]"
    continue
  }
  if {$last ne "" && [string match *first_stage* [$last getName]]} {
    lappend faults "chain $chain ends on synchronizer first stage [$last getName]"
  }
  dict lappend domains [lindex [dict keys $seen] 0] $length
}
judge "chains traced" [expr {![llength $faults]}] "$wanted_chains chains from scan_in to scan_out, one domain each [lrange $faults 0 3]"

# Every scan flop on a chain, and no controller or reset synchronizer flop on one
set flops [dict create]
set loose {}
foreach instance [$block getInsts] {
  set master [[$instance getMaster] getName]
  set name [$instance getName]
  if {[string match SDFH* $master]} {
    dict incr flops [clock_domain $instance]
    if {![dict exists $chained $name]} {
      lappend loose $name
    }
    if {[string match u_occ_* $name]} {
      lappend loose "$name (controller)"
    }
  } elseif {[string match DFF* $master] && ![string match u_occ_* $name] && ![string match DFFASRHQN* $master]} {
    lappend loose "$name (plain $master)"
  }
}
judge "flops chained" [expr {![llength $loose]}] "[llength $loose] flops off the chains or wrongly on them [lrange $loose 0 3]"

# Chains split by domain in proportion to flop count
set total 0
dict for {domain count} $flops {
  incr total $count
}
dict for {domain count} $flops {
  set lengths [expr {[dict exists $domains $domain] ? [dict get $domains $domain] : {}}]
  set share [expr {double($count) * $wanted_chains / $total}]
  set fair [expr {[llength $lengths] >= 1 && abs([llength $lengths] - $share) < 1.0}]
  judge "chains $domain" $fair [format "%d chains for %d flops (%.2f by proportion), lengths %s" \
    [llength $lengths] $count $share [lsort -integer -unique $lengths]]
}

puts "Floorplan check: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
