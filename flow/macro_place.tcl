# Abakan-QDE macro placement

source flow/common.tcl
read_db $build/02_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [$row_site getWidth]
set row_height [$row_site getHeight]

# Find the memories by master and place in the hierarchy
proc memories {master pattern} {
  set found {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] getName] eq $master && [string match $pattern [$instance getName]]} {
      lappend found $instance
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set state_table [memories fakeram7_128x64 *]
set prefetch [memories fakeram_256x128 *]
set outbound [memories fakeregfile_128x64 u_out_stage*]
set inbound [memories fakeregfile_128x64 u_in_stage*]
foreach {name list count} [list "state table" $state_table 1 "prefetch buffer" $prefetch 1 \
                             "outbound staging" $outbound 4 "inbound staging" $inbound 4] {
  if {[llength $list] != $count} {
    utl::error FLW 10 "expected $count $name macros, found [llength $list]"
  }
}

# Find the M4 track pitch and the offset of the tracks from the core's lower edge
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_pitch

# Place a macro with its lower left corner on the site and row grid, and its pins on M4 tracks
# The memories' M4 obstruction covers their pins, so the router reaches a pin only straight
# along its track. The macro is moved up by whole rows until its first M4 pin is centred on one.
proc place_memory {instance x y orientation} {
  global core site_width row_height track_origin track_pitch
  set column [expr {int(ceil(double($x - [$core xMin]) / $site_width))}]
  set row [expr {int(ceil(double($y - [$core yMin]) / $row_height))}]
  set pin_centre ""
  foreach term [[$instance getMaster] getMTerms] {
    foreach box [[lindex [$term getMPins] 0] getGeometry] {
      if {[[$box getTechLayer] getName] eq "M4" && [$term getSigType] eq "SIGNAL"} {
        set pin_centre [expr {([$box yMin] + [$box yMax]) / 2}]
        break
      }
    }
    if {$pin_centre ne ""} break
  }
  while {([$core yMin] + $row * $row_height + $pin_centre - $track_origin) % $track_pitch != 0} {
    incr row
  }
  $instance setOrient $orientation
  $instance setLocation [expr {[$core xMin] + $column * $site_width}] [expr {[$core yMin] + $row * $row_height}]
  $instance setPlacementStatus FIRM
}

# Put the prefetch buffer across the mid-line at the west edge of core control
# Its pins face east, toward the fetcher, so it is mirrored.
set prefetch_master [$prefetch getMaster]
set memory_x [expr {[$core xMin] + $control_column * [$core dx]}]
set prefetch_y [expr {[$core yMin] + ([$core dy] - [$prefetch_master getHeight]) / 2}]
place_memory $prefetch $memory_x $prefetch_y MY

# Stack the state table on top of it, pins east as well
set state_y [[$prefetch getBBox] yMax]
place_memory $state_table $memory_x $state_y MY

# Put the staging pair across the core and link boundary, centred vertically
# The outbound column's pins face west, toward the core side that writes it. The inbound column
# beside it is mirrored so that its pins face east, toward the link side that writes it.
set regfile_master [[lindex $outbound 0] getMaster]
set regfile_width [$regfile_master getWidth]
set regfile_height [$regfile_master getHeight]
set pair_centre [expr {[$core xMin] + $staging_centre * [$core dx]}]
set y [expr {[$core yMin] + ([$core dy] - 4 * $regfile_height) / 2}]
for {set word 0} {$word < 4} {incr word} {
  place_memory [lindex $outbound $word] [expr {$pair_centre - $regfile_width}] $y R0
  set box [[lindex $outbound $word] getBBox]
  place_memory [lindex $inbound $word] [$box xMax] $y MY
  set y [$box yMax]
}

# Keep standard cells off a ring around every memory
set halo [expr {round($memory_halo * $dbu)}]
foreach instance [concat $state_table $prefetch $outbound $inbound] {
  odb::dbBox_create $instance $halo $halo $halo $halo
}

# Check that the memories lie inside the core, on the grid, and apart
set placed [concat $state_table $prefetch $outbound $inbound]
foreach instance $placed {
  set box [$instance getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 11 "[$instance getName] lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    utl::error FLW 12 "[$instance getName] is off the site grid"
  }
  foreach other $placed {
    if {$other eq $instance} continue
    set far [$other getBBox]
    if {[$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
      utl::error FLW 13 "[$instance getName] overlaps [$other getName]"
    }
  }
  puts [format "%-45s %-4s %8.3f %8.3f" [$instance getName] [$instance getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

write_db $build/03_macros.odb
