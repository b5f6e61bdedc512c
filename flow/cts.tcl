# Abakan-QDE clock trees

set corners {SS FF}
source flow/common.tcl
read_db $build/08_place.odb
set_dont_use $dont_use_cells
read_constraints flow/qde.sdc
read_constraints flow/qde_repair.sdc
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Take the memories' clock pins off their nets
# The tree builder would give the memories a tree of their own, clocked well before the
# registers that they exchange data with, so they join the register tree afterwards.
set memory_clocks {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] ni $memory_masters} continue
  foreach term [$instance getITerms] {
    if {[[$term getMTerm] getName] in {clk wclk rclk}} {
      lappend memory_clocks $term [$term getNet]
      $term disconnect
    }
  }
}
puts "Memory clock pins set aside: [expr {[llength $memory_clocks] / 2}]"

# Build one tree below each controller
# Leaves of 60 flops over 50 um reached 112 ps of clock-pin slew at TT on the routed wires of the
# third pass, and two sibling leaves of that size differed by 27 ps of delay. Leaves of 40 flops
# within 35 um on BUFx16f kept the core tree's insertion at 332 ps on placement wires; leaves of
# 30 within 30 um gave 354 ps.
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 40 \
  -sink_clustering_max_diameter 35 \
  -sink_clustering_buffer BUFx16f_ASAP7_75t_SL \
  -balance_levels \
  -repair_clock_nets

# Find the leaf nets of the tree that starts at a net, through its buffers and inverters
proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set below {}
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} continue
      set instance [$term getInst]
      if {[regexp {^(BUF|INV|HB)} [[$instance getMaster] getName]]} {
        foreach output [$instance getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend below [$output getNet]
          }
        }
      }
    }
    if {[llength $below]} {
      lappend pending {*}$below
    } else {
      lappend leaves $current
    }
  }
  return $leaves
}

# Give each memory clock pin a buffer of its own, fed from the leaves' parent net nearest to it
# A memory clock pin loads 25 fF, as much as 40 flops. Hung on a leaf, up to 50 um away and
# sometimes four to a leaf, it came up to 67 ps after the median flop. Fed from the parent of
# the nearest leaf, whose driver stood up to 60 um off, its buffer saw 183 ps of input slew.
set dbu [$block getDbUnitsPerMicron]
set strong_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set number 0
foreach {term net} $memory_clocks {
  lassign [$term getAvgXY] found x y
  set parents [dict create]
  foreach leaf [tree_leaves $net] {
    dict set parents [[[[$leaf getFirstOutput] getInst] findITerm A] getNet] 1
  }
  set parent ""
  set distance inf
  foreach candidate [dict keys $parents] {
    lassign [[$candidate getFirstOutput] getAvgXY] found parent_x parent_y
    set d [expr {abs($parent_x - $x) + abs($parent_y - $y)}]
    if {$d < $distance} {
      set distance $d
      set parent $candidate
    }
  }
  set buffer [odb::dbInst_create $block $strong_buffer memory_clock_buffer_$number]
  set pin_net [odb::dbNet_create $block memory_clock_$number]
  $pin_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $pin_net
  $term connect $pin_net
  $buffer setLocation [expr {$x - $dbu}] $y
  $buffer setPlacementStatus PLACED
  incr number
  lassign [[$parent getFirstOutput] getAvgXY] found parent_x parent_y
  puts [format "%s/%s driven from %s, %.1f um away" [[$term getInst] getName] [[$term getMTerm] getName] \
    [$parent getName] [expr {(abs($parent_x - $x) + abs($parent_y - $y)) / double($dbu)}]]
}

# Replace the tree builder's cells between each PLL pin and its controller by two repeaters
# The tree builder treats the clock gate as a macro and gives it a two-buffer tree of its own,
# then delays the controller's six flops to match the leaves. The PLL pin, with the driving cell
# of the constraints, then drove 26 fF over 122 um, and the gate saw the edge 126 ps after the pin.
# The controller's flops only enable its clock gate and reach none of the leaves, so they can
# stay early.
foreach {port domain} {core_pll_clk core link_pll_clk link} {
  set pin [$block findBTerm $port]
  set pin_net [$pin getNet]

  # Collect the tree cells below the pin, and the sinks that they drive
  set pending [list $pin_net]
  set tree_cells {}
  set sinks {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} continue
      set instance [$term getInst]
      if {[regexp {^(clkbuf|delaybuf|clkload)} [$instance getName]]} {
        lappend tree_cells $instance
        set output [$instance findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } else {
        lappend sinks $term
      }
    }
  }

  # Connect the sinks to the pin and remove the tree cells and their nets
  foreach term $sinks {
    $term disconnect
    $term connect $pin_net
  }
  foreach instance $tree_cells {
    set output [$instance findITerm Y]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    odb::dbInst_destroy $instance
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  puts "$port: [llength $tree_cells] tree cells removed ahead of [llength $sinks] controller sinks"

  # Insert a repeater halfway to the clock gate, then one at the pin
  # The repeaters are BUFx24: with BUFx16f the controller's own registers on the far net read
  # 50 to 61 ps of clock-pin slew at TT on the routed estimate, by how that net was routed.
  set repeater_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
  lassign [$pin getFirstPinLocation] found pin_x pin_y
  set pin_y [expr {max($pin_y, [[$block getCoreArea] yMin] + $dbu)}]
  lassign [[$block findInst u_occ_$domain.u_pll_gate.u_cell] getLocation] gate_x gate_y
  foreach {name fraction} {far 0.5 near 0.0} {
    set repeater [odb::dbInst_create $block $repeater_master ${domain}_pll_repeater_$name]
    set net [odb::dbNet_create $block ${domain}_pll_$name]
    $net setSigType CLOCK
    foreach term [$pin_net getITerms] {
      $term disconnect
      $term connect $net
    }
    [$repeater findITerm A] connect $pin_net
    [$repeater findITerm Y] connect $net
    $repeater setLocation [expr {round($pin_x + $fraction * ($gate_x - $pin_x))}] \
      [expr {round($pin_y + $fraction * ($gate_y - $pin_y))}]
    $repeater setPlacementStatus PLACED
  }
}

# Let each controller's output gate drive the first tree level
# The gate is an OR2x6 beside the root buffer, and it drives the two to four buffers of the
# first level as well as the root buffer does, so the root's 23 ps come off every leaf.
foreach domain {core link fab} {
  set root [$block findInst clkbuf_0_${domain}_clk]
  if {$root eq "NULL"} {
    utl::error FLW 84 "no root buffer clkbuf_0_${domain}_clk in the $domain tree"
  }
  set root_net [[$root findITerm A] getNet]
  set level_net [[$root findITerm Y] getNet]
  foreach term [$level_net getITerms] {
    if {[$term isInputSignal]} {
      $term disconnect
      $term connect $root_net
    }
  }
  odb::dbInst_destroy $root
  odb::dbNet_destroy $level_net
  puts "$domain tree: root buffer removed, [expr {[llength [$root_net getITerms]] - 1}] sinks on [$root_net getName]"
}

# Legalize the tree buffers
legalize

# Time the built tree, with the port budgets taken again from its mean arrivals
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints flow/qde.sdc
read_constraints flow/qde_repair.sdc

# Upsize or split the tree cells that drive slow clock pins, and split leaves that spread wide
# Sign-off holds every clock pin to 60 ps of slew at TT, and global routing stops above 54 ps.
# On the fourth pass the east link leaves read up to 1.8 times their slew here at TT on the
# routed estimate (36.9 ps at SS here, 65.9 ps there on clknet_leaf_70_link_clk), so every
# pin is held to 35 ps at SS. A leaf whose sinks span more than 40 um gets a twin at once, as a
# 41-sink leaf 52 um long along the east edge did. The PLL repeaters stay as placed: a twin of
# the far one, hung on the near net 117 um from its driver, made each gate's edge 14 ps later.
# A leaf buffer's input is held to the same slew: one east link leaf, 51 um from its parent,
# saw 96 ps there and came 30 ps after its siblings.
# A driver of pins over 28 ps is upsized without a twin. A compact leaf of 40 flops read 28.5 ps
# here on a BUFx16f and 54.4 ps at TT on the routed estimate, and 36.2 ps there on a BUFx24.
source flow/clock_repair.tcl
set slew_limit 35
set upsize_limit 28
set span_limit 40.0

proc mark_driver {pin mode} {
  upvar drivers drivers
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set name [get_name [get_cells -of_objects $driver]]
    if {![dict exists $drivers $name] || [dict get $drivers $name] eq "upsize"} {
      dict set drivers $name $mode
    }
  }
}

for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set drivers [dict create]
  set slow 0
  set warm 0
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $slew_limit} {
      incr slow
      mark_driver $pin resize
    } elseif {$slew > $upsize_limit} {
      incr warm
      mark_driver $pin upsize
    }
  }
  set slow_leaves 0
  foreach instance [$block getInsts] {
    if {![regexp {^(clkbuf_leaf_|memory_clock_buffer_)} [$instance getName]]} continue
    set pin [sta::find_pin [$instance getName]/A]
    if {[get_property $pin slew_max] <= $slew_limit} continue
    incr slow_leaves
    mark_driver $pin resize
  }
  set wide 0
  foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    set output [$net getFirstOutput]
    if {$output eq "NULL" || [sink_span $net] <= $span_limit} continue
    dict set drivers [[$output getInst] getName] split
    incr wide
  }
  set resized 0
  set split 0
  dict for {name mode} $drivers {
    if {[string match *_pll_repeater_* $name]} continue
    if {[catch {resize_clock_driver $name $mode} result]} {
      utl::warn FLW 83 "clock driver $name not resized: $::errorInfo"
      continue
    }
    switch $result {
      upsized { incr resized }
      split { incr split }
    }
  }
  puts "Round $round: $slow clock pins over $slew_limit ps and $warm over $upsize_limit ps at SS,\
    $slow_leaves leaf inputs over $slew_limit ps, $wide leaves over $span_limit um, $resized drivers upsized, $split split"
  if {$resized + $split == 0} break
  legalize
}

# Reorder the scan chains by clock leaf, once the leaves are final
# Chains stitched by location joined flops on different leaves, and those joins missed hold at
# FF by up to 10 ps at sign-off. The reorder changes only the scan nets, so the tree stands.
source flow/scan_order.tcl
legalize
write_db $build/09_0_tree.odb
estimate_parasitics -placement
file mkdir $build/reports
report_clock_skew -digits 1 > $build/reports/09_cts_skew.rpt
report_clock_latency -digits 1 > $build/reports/09_cts_latency.rpt
report_slack_summary $build/reports/09_cts_slack_before_repair.txt

# Repair setup at the slow corner and hold at both
# The hold margin covers the difference between estimated and extracted wires. The delay
# cells, which the platform bars with the other weak cells, serve the scan inputs, whose
# hold at the tester pin spans the whole insertion delay.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
legalize
check_placement -verbose

global_connect
check_constrained
write_db $build/09_1_cts.odb

# Report the repaired timing
estimate_parasitics -placement
set report $build/reports/09_cts_timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_slack_summary $build/reports/09_cts_slack.txt
