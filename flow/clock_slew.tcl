# Abakan-QDE clock-pin slew at TT

# Read every clock pin's slew at TT
set slews [clock_pin_slews TT]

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
