# Abakan-QDE load split ahead of global routing
#
# In the routed slew margin pass, every data pin whose slew at FF came above 250 ps sat on a
# signal net of 49 or more gate inputs, and the one net over the 320 ps limit (net17860, 333.5 ps)
# had 84 inputs on one buffer. The global-route estimate read that net at 205.9 ps. Of the nets of
# over 48 inputs with a pin above 180 ps, most came out up to 71% slower routed than that estimate,
# and net17872 (146 inputs) read under 100 ps on it and 293.4 ps routed, so a slew margin on the
# estimate cannot hold them. The ones of 49 to 64 inputs came out at most 267.3 ps, and the ones of
# 65 or more up to 333.5 ps. With only those of 65 or more split, the repair pass then routed a net
# of 63 inputs on one BUFx10 (net20382) to 351.4 ps at FF, so the flow splits every net of more than
# 48 inputs, the most for which no pin came above 217.1 ps.
#
# Each signal net of more than max_loads gate inputs that a buffer or an inverter drives is
# therefore cut into groups of at most group_loads inputs, by halving the loads' box across its
# longer side until each group fits. The group nearest the driver stays on it, and each other
# group gets a copy of the driver, of the same cell, fed from the driver's own input net and
# placed at the group's centre. The caller legalizes the copies.

# Split a list of {iterm x y} loads into groups of at most size loads
proc split_groups {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lsort -integer [lmap load $loads { lindex $load 1 }]]
  set ys [lsort -integer [lmap load $loads { lindex $load 2 }]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_groups [lrange $sorted $half end] $size]]
}

# Centre of a group of loads, in database units
proc group_centre {group} {
  set x 0
  set y 0
  foreach load $group {
    set x [expr {$x + [lindex $load 1]}]
    set y [expr {$y + [lindex $load 2]}]
  }
  set n [llength $group]
  return [list [expr {$x / $n}] [expr {$y / $n}]]
}

# Split every net over max_loads inputs; write one line a net to report and return the copies made
proc split_loads {max_loads group_loads report} {
  set block [ord::get_db_block]
  set out [open $report w]
  puts $out "Signal nets of more than $max_loads gate inputs, each cut into groups of at most $group_loads"
  set candidates {}
  set skipped 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set master [[$iterm getInst] getMaster]
        lappend loads [list $iterm [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
      }
    }
    if {[llength $loads] <= $max_loads} continue
    set driver [$net getFirstOutput]
    set function ""
    if {$driver ne "NULL" && [llength [$net getBTerms]] == 0} {
      regexp {^(BUF|INV)x} [[[$driver getInst] getMaster] getName] -> function
    }
    if {$function eq ""} {
      set name [expr {$driver eq "NULL" ? "a port" : [[[$driver getInst] getMaster] getName]}]
      puts $out [format "  %-14s %3d inputs, left whole: driven by %s" [$net getName] [llength $loads] $name]
      incr skipped
      continue
    }
    lappend candidates [list $net $driver $loads]
  }

  set copies 0
  foreach candidate $candidates {
    lassign $candidate net driver loads
    set source [$driver getInst]
    set master [$source getMaster]
    set input ""
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    lassign [$source getLocation] dx dy
    set groups [split_groups $loads $group_loads]

    # Keep the group whose centre lies nearest the driver on it
    set nearest 0
    set best -1
    set index 0
    foreach group $groups {
      lassign [group_centre $group] cx cy
      set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set nearest $index
      }
      incr index
    }

    set index 0
    set sizes {}
    foreach group $groups {
      lappend sizes [llength $group]
      if {$index != $nearest} {
        incr copies
        set copy [odb::dbInst_create $block $master load_split_$copies]
        set copy_net [odb::dbNet_create $block load_split_net_$copies]
        $copy_net setSigType SIGNAL
        foreach iterm [$copy getITerms] {
          set term [$iterm getMTerm]
          if {[$term getSigType] ne "SIGNAL"} continue
          if {[$term getIoType] eq "INPUT"} {
            $iterm connect [$input getNet]
          } else {
            $iterm connect $copy_net
          }
        }
        foreach load $group {
          set iterm [lindex $load 0]
          $iterm disconnect
          $iterm connect $copy_net
        }
        lassign [group_centre $group] cx cy
        $copy setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
        $copy setPlacementStatus PLACED
      }
      incr index
    }
    puts $out [format "  %-14s %3d inputs on %-22s groups %s" [$net getName] [llength $loads] [$master getName] [join $sizes " "]]
  }
  puts $out "[llength $candidates] nets split with $copies driver copies; $skipped left whole"
  close $out
  puts "Load split: [llength $candidates] nets split with $copies driver copies, $skipped left whole"
  return $copies
}
