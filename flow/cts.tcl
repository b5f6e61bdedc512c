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
# SLVT buffers and clusters of up to 30 flops within 50 um keep the tree to six or seven levels,
# for the specification's 350 ps of insertion, while the leaves stay sharp.
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 50 \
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

# Hang each memory clock pin on the nearest leaf of its register tree
foreach {term net} $memory_clocks {
  lassign [$term getAvgXY] found x y
  set best ""
  set distance inf
  foreach leaf [tree_leaves $net] {
    lassign [[$leaf getFirstOutput] getAvgXY] found leaf_x leaf_y
    set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $leaf
    }
  }
  $term connect $best
  puts [format "%s/%s on %s, %.1f um from its driver" [[$term getInst] getName] [[$term getMTerm] getName] \
    [$best getName] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}

# Legalize the tree buffers
legalize

# Time the built tree, with the port budgets taken again from its mean arrivals
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints flow/qde.sdc
read_constraints flow/qde_repair.sdc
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
