# Abakan-QDE scan chains by clock leaf

set block [ord::get_db_block]

# Find each chain's domain from the flop that drives its output gate, through any buffers
set domain_chains [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set gate [$block findInst scan_out_gate_$chain]
  if {$gate eq "NULL" || [$block findNet scan_in_buffered_$chain] eq "NULL"} {
    utl::error FLW 42 "chain $chain has no input buffer or output gate to reorder between"
  }
  set driver [[[$gate findITerm A] getNet] getFirstOutput]
  while {$driver ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN"} {
    utl::error FLW 43 "no flop drives the output gate of chain $chain"
  }
  dict lappend domain_chains [clock_domain [$driver getInst]] $chain
}

# Group each domain's scan flops by leaf net, and the leaves by the net above them
set leaves [dict create]
set parents [dict create]
foreach instance [$block getInsts] {
  if {![string match SDFH* [[$instance getMaster] getName]]} continue
  set domain [clock_domain $instance]
  if {![dict exists $domain_chains $domain]} {
    utl::error FLW 44 "[$instance getName] is in domain '$domain', which no chain serves"
  }
  set leaf [[$instance findITerm CLK] getNet]
  set box [$instance getBBox]
  set place [list $instance [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {![dict exists $leaves $leaf]} {
    set parent NULL
    set driver [$leaf getFirstOutput]
    if {$driver ne "NULL"} {
      foreach pin {A CLK} {
        set input [[$driver getInst] findITerm $pin]
        if {$input ne "NULL"} {
          set parent [$input getNet]
          break
        }
      }
    }
    dict lappend parents $domain [list $parent $leaf]
  }
  dict lappend leaves $leaf $place
}

# Return the items (name x y ...) in nearest-neighbour order from a point
proc nearest_order {items x y} {
  set ordered {}
  while {[llength $items]} {
    set best 0
    set distance inf
    set index 0
    foreach item $items {
      set d [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$d < $distance} {
        set distance $d
        set best $index
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend ordered $item
    lassign $item - x y
  }
  return $ordered
}

# Return the centre of a list of items (name x y)
proc centre {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# Order each domain's flops leaf by leaf, sibling leaves together, and cut the path into its chains
# Only the joins between leaves then see the skew of the tree, and those mostly between siblings.
set old_nets {}
set pairs_same 0
set pairs_sibling 0
set pairs_other 0
dict for {domain chains} $domain_chains {
  set groups [dict create]
  foreach entry [dict get $parents $domain] {
    lassign $entry parent leaf
    set flops [dict get $leaves $leaf]
    dict lappend groups $parent [list $leaf {*}[centre $flops]]
  }
  set group_items {}
  dict for {parent members} $groups {
    lappend group_items [list $parent {*}[centre $members]]
  }

  # Start in the west, where the first of the domain's chain pins lie
  set start_x inf
  foreach item $group_items {
    set start_x [expr {min($start_x, [lindex $item 1])}]
  }
  set x $start_x
  set y 0
  set path {}
  foreach group [nearest_order $group_items $x $y] {
    set parent [lindex $group 0]
    foreach leaf_item [nearest_order [dict get $groups $parent] $x $y] {
      set leaf [lindex $leaf_item 0]
      foreach flop [nearest_order [dict get $leaves $leaf] $x $y] {
        lassign $flop instance x y
        lappend path [list $instance $leaf $parent]
      }
    }
  }

  # Give the chain pins to the pieces from west to east
  set pins {}
  foreach chain $chains {
    set box [lindex [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBoxes] 0]
    lappend pins [list $chain [$box xMin] [$box yMin]]
  }
  set pins [lsort -integer -index 1 $pins]
  set count [llength $chains]
  for {set piece 0} {$piece < $count} {incr piece} {
    lassign [lindex $pins $piece] number pin_x pin_y
    set chain [lrange $path [expr {$piece * [llength $path] / $count}] [expr {($piece + 1) * [llength $path] / $count - 1}]]

    # Start the chain at whichever end lies nearer its input pin
    lassign [[lindex $chain 0 0] getLocation] head_x head_y
    lassign [[lindex $chain end 0] getLocation] tail_x tail_y
    if {hypot($tail_x - $pin_x, $tail_y - $pin_y) < hypot($head_x - $pin_x, $head_y - $pin_y)} {
      set chain [lreverse $chain]
    }

    # End on a flop that is no synchronizer's first stage
    set last [llength $chain]
    while {[incr last -1] >= 0 && [string match *first_stage* [[lindex $chain $last 0] getName]]} {}
    if {$last < 0} {
      utl::error FLW 45 "a chain of $domain holds only synchronizer first stages"
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

    # Connect each flop's scan input to the output before it, and the last output to the gate
    set previous [$block findNet scan_in_buffered_$number]
    set previous_leaf ""
    set previous_parent ""
    foreach entry $chain {
      lassign $entry flop leaf parent
      set input [$flop findITerm SI]
      lappend old_nets [$input getNet]
      $input disconnect
      $input connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        utl::error FLW 46 "[$flop getName] has no net on QN to carry the chain on"
      }
      if {$previous_leaf eq $leaf} {
        incr pairs_same
      } elseif {$previous_parent eq $parent} {
        incr pairs_sibling
      } elseif {$previous_leaf ne ""} {
        incr pairs_other
      }
      set previous_leaf $leaf
      set previous_parent $parent
    }
    set gate_input [[$block findInst scan_out_gate_$number] findITerm A]
    lappend old_nets [$gate_input getNet]
    $gate_input disconnect
    $gate_input connect $previous
    puts [format "Chain %2d  %-5s %5d flops  %s .. %s" $number $domain [llength $chain] \
      [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
  }
}
puts "Scan links within a leaf $pairs_same, between sibling leaves $pairs_sibling, between other leaves $pairs_other"

# Remove the buffers that served only the old scan links
set removed 0
set pending [lsort -unique $old_nets]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set instance [$driver getInst]
  if {![regexp {^(BUF|INV|HB)} [[$instance getMaster] getName]]} continue
  set input [[$instance findITerm A] getNet]
  odb::dbInst_destroy $instance
  odb::dbNet_destroy $net
  lappend pending $input
  incr removed
}
puts "Buffers of the old scan links removed: $removed"
