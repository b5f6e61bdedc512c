# Abakan-QDE clock drivers

# Collect the flops' and memories' clock pins
proc clock_pins {} {
  global memory_masters
  set pins [sta::all_registers -clock_pins]
  foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] getName] ni $memory_masters} continue
    foreach term [$instance getITerms] {
      if {[[$term getMTerm] getName] in {clk wclk rclk}} {
        lappend pins [sta::find_pin [$instance getName]/[[$term getMTerm] getName]]
      }
    }
  }
  if {![llength $pins]} {
    utl::error FLW 80 "no clock pins found to check"
  }
  return $pins
}

# Read each clock pin's latest slew at one corner, slowest first
# The pin property slew_max is the worst over every corner loaded, so the slews are read from
# the timing graph for that corner alone.
proc clock_pin_slews {corner} {
  set scene [sta::find_scene $corner]
  set slews {}
  foreach pin [clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set rise [$vertex slew_scenes_string rise $scene max 0 3]
    set fall [$vertex slew_scenes_string fall $scene max 0 3]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      utl::error FLW 81 "no slew at $corner on [get_full_name $pin]: '$rise' '$fall'"
    }
    lappend slews [list [get_full_name $pin] [expr {max($rise, $fall)}] $pin]
  }
  return [lsort -real -decreasing -index 1 $slews]
}

# Upsize the tree cell that drives a slow clock net, or give it a twin at the largest size
# The twin takes the far half of the sinks, split across the longer side of their box. Mode
# split gives the driver its twin whatever its size, and mode upsize never gives it one.
proc resize_clock_driver {name {mode resize}} {
  set block [ord::get_db_block]
  set ladder {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
  set instance [$block findInst $name]
  if {$instance eq "NULL"} {
    puts "Clock driver $name is not in the database and stays"
    return none
  }
  set step [lsearch -exact $ladder [[$instance getMaster] getName]]
  if {$step < 0} {
    puts "Clock driver $name ([[$instance getMaster] getName]) is no tree buffer and stays"
    return none
  }
  if {$mode ne "split" && $step < [llength $ladder] - 1} {
    $instance swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$step + 1}]]]
    puts "Clock driver $name upsized to [lindex $ladder [expr {$step + 1}]]"
    return upsized
  }
  if {$mode eq "upsize"} {
    return none
  }
  set output [$instance findITerm Y]
  set input [$instance findITerm A]
  if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
    puts "Clock driver $name has no connected buffer pins and stays"
    return none
  }
  set net [$output getNet]
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lassign [$term getAvgXY] found x y
      lappend sinks [list $term $x $y]
    }
  }
  if {[llength $sinks] < 2} {
    puts "Clock driver $name drives one sink and stays"
    return none
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set moved [lrange $sinks [expr {[llength $sinks] / 2}] end]
  # Number a second twin of one driver, since the first one holds the plain name
  set suffix twin
  for {set number 2} {[$block findInst ${name}_$suffix] ne "NULL"} {incr number} {
    set suffix twin$number
  }
  set twin [odb::dbInst_create $block [$instance getMaster] ${name}_$suffix]
  set twin_net [odb::dbNet_create $block [$net getName]_$suffix]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [$input getNet]
  [$twin findITerm Y] connect $twin_net
  set sum_x 0
  set sum_y 0
  foreach sink $moved {
    lassign $sink term x y
    $term disconnect
    $term connect $twin_net
    incr sum_x $x
    incr sum_y $y
  }
  $twin setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $twin setPlacementStatus PLACED
  puts "Clock driver $name split, [llength $moved] of [llength $sinks] sinks to ${name}_$suffix"
  return split
}

# Measure the longer side of the box of a clock net's sinks, in um
proc sink_span {net} {
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lassign [$term getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return 0.0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

# Upsize or split the tree cells that drive clock pins over a slew target on the routed estimate
# The tree stage judges the clock pins on placement wires. Global routing can lay a leaf's wire
# well off its estimate: on the RTL of dd5e8df a leaf of 41 registers on a BUFx24 read 33.1 ps
# at SS on placement wires and 82.7 ps at TT once routed. Each round reads every clock pin at one
# corner, gives each slow pin's driver the next size or, at the largest, a twin that takes the far
# half of its sinks, and reroutes the changed nets. It ends after a round that changes nothing.
proc repair_routed_clock_slew {corner target rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -global_routing
    set drivers [dict create]
    set slow 0
    foreach entry [clock_pin_slews $corner] {
      lassign $entry name slew pin
      if {$slew <= $target} break
      incr slow
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set drivers [get_name [get_cells -of_objects $driver]] resize
      }
    }
    if {![dict size $drivers]} {
      puts "Routed clock round $round: $slow clock pins over $target ps at $corner"
      return
    }

    # Edit inside the incremental route, so that the router sees each new twin and its net
    # A twin made before -start_incremental is unknown to the router, which then crashed when
    # legalization moved its cells (addDirtyNet, signal 11).
    global_route -start_incremental
    set resized 0
    set split 0
    dict for {name mode} $drivers {
      if {[string match *_pll_repeater_* $name]} {
        puts "Clock driver $name is a PLL repeater and stays"
        continue
      }
      switch [resize_clock_driver $name $mode] {
        upsized { incr resized }
        split { incr split }
      }
    }
    puts "Routed clock round $round: $slow clock pins over $target ps at $corner,\
      $resized drivers upsized, $split split"
    legalize
    global_route -end_incremental
    if {$resized + $split == 0} {
      return
    }
  }
}
