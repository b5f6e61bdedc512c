# Abakan-QDE clock leaf split

# Read the ECO database at TT alone, so that every slew read here is the typical one
set corners TT
source flow/common.tcl
read_db $build/09_4_eco.odb
set ::clock_tree_built 1
read_constraints constraints/qde_func.sdc
set_propagated_clock [all_clocks]
# Reuse the ECO's extraction, since the flavour swaps left every wire in place
read_spef $build/09_4_routed.spef
set block [ord::get_db_block]
file mkdir $build/reports

# Split a leaf at 90% of the sign-off's 60 ps bar on clock-pin slew at TT, in three past 80 ps
# and in four past 100 ps
# The routed leaf wires run on M2 to M4, whose resistance takes the far pins of some 60-pin
# leaves to twice the bar with 31 ps at the driver. The values stay here, since every stage from
# the floorplan reads flow/settings.tcl.
set clock_pin_slew_limit 60.0
set target [expr {0.9 * $clock_pin_slew_limit}]
set three_way 80.0
set four_way 100.0

# Find the worst clock pin over the target on each net
set over [dict create]
set unread 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || ![string is double -strict $slew]} {
    incr unread
    continue
  }
  if {$slew <= $target} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 70 "clock pin [get_full_name $pin] has no net in the database"
  }
  set name [[$iterm getNet] getName]
  if {![dict exists $over $name] || [dict get $over $name] < $slew} {
    dict set over $name $slew
  }
}
if {$unread} {
  utl::error FLW 71 "$unread register clock pins have no slew at TT"
}

# Pin position
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Part loads into k groups, from slices along the longer side by ten rounds of k-means
proc part {loads k} {
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set n [llength $sorted]
  set centres {}
  for {set g 0} {$g < $k} {incr g} {
    set slice [lrange $sorted [expr {$g * $n / $k}] [expr {($g + 1) * $n / $k - 1}]]
    lappend centres [centre $slice]
  }
  for {set round 0} {$round < 10} {incr round} {
    set groups [lrepeat $k {}]
    foreach load $loads {
      lassign $load _ x y
      set best 0
      set best_distance ""
      for {set g 0} {$g < $k} {incr g} {
        lassign [lindex $centres $g] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $g
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $load]]
    }
    set centres [lmap group $groups { centre $group }]
  }
  return [list $groups $centres]
}

proc centre {loads} {
  if {![llength $loads]} {
    return {0 0}
  }
  set sx 0
  set sy 0
  foreach load $loads {
    incr sx [lindex $load 1]
    incr sy [lindex $load 2]
  }
  return [list [expr {$sx / [llength $loads]}] [expr {$sy / [llength $loads]}]]
}

# List the splits for flow/eco_route.tcl
set list [open $build/reports/09_5_clock_split.txt w]
puts $list "# Leaf clock nets to split, written by flow/clock_split.tcl"
puts $list "# net NAME WORST_PS GROUPS, then for each new driver: group X Y (dbu), then its loads: load INSTANCE PIN"
set split 0
set skipped {}
dict for {name worst} $over {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUFx[0-9]+f?_ASAP7_75t_(L|R|SL)$} [[[$driver getInst] getMaster] getName]]} {
    lappend skipped "$name (driver is not a buffer)"
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    lappend loads [list $iterm {*}[pin_xy $iterm]]
  }
  if {[llength $loads] < 4} {
    lappend skipped "$name ([llength $loads] loads)"
    continue
  }
  set k [expr {$worst > $four_way ? 4 : $worst > $three_way ? 3 : 2}]
  lassign [part $loads $k] groups centres
  # Keep the group nearest the driver on it
  lassign [pin_xy $driver] dx dy
  set keep 0
  set keep_distance ""
  for {set g 0} {$g < $k} {incr g} {
    lassign [lindex $centres $g] cx cy
    set distance [expr {abs($dx - $cx) + abs($dy - $cy)}]
    if {[llength [lindex $groups $g]] && ($keep_distance eq "" || $distance < $keep_distance)} {
      set keep $g
      set keep_distance $distance
    }
  }
  puts $list "net $name [format %.1f $worst] $k"
  for {set g 0} {$g < $k} {incr g} {
    if {$g == $keep || ![llength [lindex $groups $g]]} {
      continue
    }
    puts $list "group [join [lindex $centres $g] { }]"
    foreach load [lindex $groups $g] {
      set iterm [lindex $load 0]
      puts $list "load [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    }
  }
  incr split
}
close $list
puts "Clock pins over [format %.1f $target] ps at TT on [dict size $over] nets; nets to split: $split"
foreach item $skipped {
  puts "Not split: $item"
}
