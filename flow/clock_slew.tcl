# Abakan-QDE clock-pin slew at TT

# Collect the flops' and memories' clock pins
set clock_pins [sta::all_registers -clock_pins]
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] getName] ni $memory_masters} continue
  foreach term [$instance getITerms] {
    if {[[$term getMTerm] getName] in {clk wclk rclk}} {
      lappend clock_pins [sta::find_pin [$instance getName]/[[$term getMTerm] getName]]
    }
  }
}
if {![llength $clock_pins]} {
  utl::error FLW 80 "no clock pins found to check"
}

# Read each pin's latest slew at TT
# The pin property slew_max is the worst over every corner loaded, so the slews are read from
# the timing graph for the TT corner alone.
set scene [sta::find_scene TT]
set slews {}
foreach pin $clock_pins {
  set vertex [lindex [$pin vertices] 0]
  set rise [$vertex slew_scenes_string rise $scene max 0 3]
  set fall [$vertex slew_scenes_string fall $scene max 0 3]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    utl::error FLW 81 "no slew at TT on [get_full_name $pin]: '$rise' '$fall'"
  }
  lappend slews [list [get_full_name $pin] [expr {max($rise, $fall)}] $pin]
}
set slews [lsort -real -decreasing -index 1 $slews]

# Count the pins over the limit and over the bar, and list the worst
# Sign-off holds every clock pin to 60 ps at TT. The stage bar is 10% under it, as for signal
# slew, because detailed routing and extraction still add to the clock nets.
set clock_slew_limit 60.0
set clock_slew_bar 54.0
set over_limit 0
set over_bar 0
foreach entry $slews {
  set slew [lindex $entry 1]
  if {$slew > $clock_slew_limit} {
    incr over_limit
  }
  if {$slew > $clock_slew_bar} {
    incr over_bar
  }
}
set report [open $build/reports/09_2_clock_slew.rpt w]
puts $report [format "Clock-pin slew at TT on %d pins: worst %.1f ps, %d over %.0f ps, %d over %.0f ps" \
  [llength $slews] [lindex $slews 0 1] $over_limit $clock_slew_limit $over_bar $clock_slew_bar]
foreach entry [lrange $slews 0 19] {
  lassign $entry name slew pin
  set net [get_full_name [get_nets -of_objects $pin]]
  puts $report [format "%8.1f ps  %-60s %s" $slew $name $net]
}
close $report
puts [exec cat $build/reports/09_2_clock_slew.rpt]

# Stop the stage on any pin over the bar
if {$over_bar} {
  utl::error FLW 82 "$over_bar clock pins over $clock_slew_bar ps of slew at TT, worst [lindex $slews 0 0]"
}
