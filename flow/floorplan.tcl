# Abakan-QDE floorplan

source flow/common.tcl

# Read the synthesized netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $memory_masters {
  read_lef $platform/lef/$master.lef
}
read_verilog $build/01_synth.v
link_design qde

# Check the constraints against the netlist
read_constraints flow/qde.sdc
check_constrained

# Add up cell and memory area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set memory_area 0.0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Cells %.1f um2, memories %.1f um2" $cell_area $memory_area]

# Size the die for the target utilization
# Solve (W - 2m)(1.5W - 2m) = A for the die width W, then round W up to whole steps.
set core_area [expr {($cell_area + $memory_area) / $target_utilization}]
set width [expr {(5.0 * $core_margin + sqrt($core_margin * $core_margin + 6.0 * $core_area)) / 3.0}]
set steps [expr {int(ceil($width / $die_step_x))}]
puts [format "At %.0f%% utilization the die would be %.2f x %.2f um" \
  [expr {100.0 * $target_utilization}] [expr {$steps * $die_step_x}] [expr {$steps * $die_step_y}]]

# Take the outline frozen at RTL freeze
lassign $die_outline die_width die_height
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Report the outline
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set utilization [expr {($cell_area + $memory_area) / ($core_width * $core_height)}]
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height [expr {100.0 * $utilization}]]

# Give each tie cell load its own tie cell
foreach port {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  set pins [get_lib_pins -quiet */$port]
  if {[llength $pins]} {
    repair_tie_fanout -separation 2 [lindex $pins 0]
  }
}

write_db $build/02_floorplan.odb
