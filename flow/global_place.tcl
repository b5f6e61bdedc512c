# Abakan-QDE global placement

source flow/common.tcl
read_db $build/06_scan.odb
set_dont_use $dont_use_cells
read_constraints flow/qde.sdc
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# Drop the synthesis buffers, which placement and repair size again, and buffer every port
remove_buffers
buffer_ports

# Keep the target density above the cells' share of the free rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set free 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free [expr {$free + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set moving 0.0
set padded 0.0
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$instance isFixed]} {
    set free [expr {$free - $area}]
  } else {
    set moving [expr {$moving + $area}]
    set padded [expr {$padded + $area + 2.0 * $cell_padding * $site_width * [$master getHeight] / $dbu / $dbu}]
  }
}
set density [expr {max($placement_density, $padded / $free + 0.04)}]
puts [format "Cells fill %.1f%% of the free rows, %.1f%% with their padding, target density %.2f" \
  [expr {100.0 * $moving / $free}] [expr {100.0 * $padded / $free}] $density]

# Spread the cells, weighting the nets of the longest paths
global_placement -timing_driven -density $density -pad_left $cell_padding -pad_right $cell_padding

write_db $build/07_global.odb
