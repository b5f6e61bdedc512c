# Abakan-QDE timing ECO on the routed database
#
# The repair only swaps cells between the threshold flavours (L, R and SL) of one function and
# drive. The flavours' abstracts differ in the implant layers alone and share their footprint and
# every metal shape, so the routed wires stay valid and no net is routed again. An incremental
# detailed route of this block grew past 43 GB by a fifth of its first pass and was stopped by the
# machine's 47 GB, so the stage does not route. It stops if the repair made any other change.
# It swaps flavours for setup, then hold, then pins over their slew limit. This session decides
# the swaps and lists them in reports/09_4_swaps.txt; flow/eco_apply.tcl applies them.

set corners {SS FF}
source flow/common.tcl
read_db $build/09_3_route.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints flow/qde.sdc
read_constraints flow/qde_repair.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_parasitics
set block [ord::get_db_block]
file mkdir $build/reports

# Extract the routed wires and load them at each corner
# One read_spef without a corner would leave the fast corner on the first corner's values.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/09_4_routed.spef
foreach corner $corners {
  read_spef -corner $corner $build/09_4_routed.spef
}
report_slack_summary $build/reports/09_4_slack_before.txt

# Note every cell's master before the repair
set before [dict create]
foreach instance [$block getInsts] {
  dict set before [$instance getName] [[$instance getMaster] getName]
}

# The resizer keeps the global router's record of changed nets, which must exist before a cell
# changes its master.
global_route -start_incremental

# Keep the delay cells out of the setup repair
# Their masters are barred, so the threshold swap offered a plain buffer in their place and took
# HB4xp67_ASAP7_75t_R to BUFx4_ASAP7_75t_SL, whose pins differ. The hold and slew loops below still
# swap their flavours.
set delay_cells {}
foreach instance [$block getInsts] {
  if {[string match HB* [[$instance getMaster] getName]]} {
    $instance setDoNotTouch 1
    lappend delay_cells $instance
  }
}

# Setup at SS: faster flavours on the failing paths, with a margin of 2 ps
repair_timing -setup -setup_margin 2 -sequence vt_swap -skip_last_gasp -skip_pin_swap \
  -skip_gate_cloning -skip_buffer_removal -skip_buffering -skip_size_down -verbose
foreach instance $delay_cells {
  $instance setDoNotTouch 0
}

# Hold at FF: slower flavours on the failing paths. A hold repair by the resizer would add buffers
# and so new nets; this loop only swaps flavours.
#  - a cell on the data path, the capturing register excluded, goes one step slower (SL, L, R);
#  - the buffer that drives the launching register's clock pin goes one step slower;
#  - the buffer that drives the capturing register's clock pin goes one step faster.
# A swap is kept only if the endpoint's hold slack grows, the total negative hold slack does not
# shrink, the total negative setup slack does not shrink, and the worst setup slack stays at 2 ps
# or at its value before the swap, whichever is lower. Otherwise the cell gets its master back.
set hold_margin 2.0
set setup_floor 2.0
set slower {SL L L R}
set faster {R L L SL}

proc flavour_step {master steps} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem flavour] || ![dict exists $steps $flavour]} {
    return ""
  }
  set next $stem[dict get $steps $flavour]
  if {[get_lib_cells -quiet */$next] eq ""} {
    return ""
  }
  return $next
}

# Object names carry brackets, which a pattern would read as a character class
proc exact {name} {
  return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

# A path point's cell by name, or "" for a port
proc pin_cell {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

# An endpoint by name: a register pin, a memory's bus pin, or a port
# A bus pin's brackets index its bit, so it is found by its plain name.
proc endpoint_object {name} {
  set pin [get_pins -quiet [exact $name]]
  if {$pin eq ""} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      set pin ""
    }
  }
  if {$pin eq ""} {
    set pin [get_ports [exact $name]]
  }
  return $pin
}

proc clock_driver {register} {
  set pin [get_pins -quiet -of_objects $register -filter "name==CLK"]
  if {$pin eq ""} {
    return ""
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {$driver eq ""} {
    return ""
  }
  return [get_full_name [get_cells -of_objects $driver]]
}

proc try_swap {cell_name master endpoint_name} {
  global setup_floor swaps
  set cell [get_cells [exact $cell_name]]
  set endpoint [endpoint_object $endpoint_name]
  set old [get_property $cell ref_name]
  set endpoint_slack [get_property $endpoint slack_min]
  set hold_tns [total_negative_slack -min]
  set setup_tns [total_negative_slack -max]
  set setup_wns [worst_slack -max]
  replace_cell $cell $master
  set kept [expr {[get_property $endpoint slack_min] > $endpoint_slack + 0.1
                  && [total_negative_slack -min] >= $hold_tns - 0.01
                  && [total_negative_slack -max] >= $setup_tns - 0.01
                  && [worst_slack -max] >= min($setup_wns, $setup_floor)}]
  if {$kept} {
    lappend swaps [list $cell_name $old $master \
      [format %.1f $endpoint_slack] [format %.1f [get_property $endpoint slack_min]]]
  } else {
    replace_cell $cell $old
  }
  return $kept
}

set swaps {}
set tried [dict create]
for {set round 1} {$round <= 6} {incr round} {
  # Nothing that times the design may run between finding the paths and reading them
  set worst [worst_slack -min]
  set paths [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 500 \
    -endpoint_path_count 1]
  puts "Hold round $round: [llength $paths] endpoints under $hold_margin ps, worst [format %.1f $worst] ps"
  if {![llength $paths]} {
    break
  }
  # Take each path's endpoint and candidates by name first, since a swap invalidates the paths
  set work {}
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    set capture [pin_cell $endpoint]
    set candidates {}
    set launch ""
    foreach point [get_property $path points] {
      set cell [pin_cell [get_property $point pin]]
      if {$cell eq "" || $cell eq $capture || [lsearch -exact -index 0 $candidates $cell] >= 0} {
        continue
      }
      if {$launch eq ""} {
        set launch $cell
      }
      lappend candidates [list $cell $slower]
    }
    if {$launch ne "" && [set driver [clock_driver [get_cells [exact $launch]]]] ne ""} {
      lappend candidates [list $driver $slower]
    }
    if {$capture ne "" && [set driver [clock_driver [get_cells [exact $capture]]]] ne ""} {
      lappend candidates [list $driver $faster]
    }
    lappend work [list [get_full_name $endpoint] $candidates]
  }
  set progress 0
  foreach item $work {
    lassign $item endpoint candidates
    foreach candidate $candidates {
      if {[get_property [endpoint_object $endpoint] slack_min] >= $hold_margin} {
        break
      }
      lassign $candidate cell steps
      set master [flavour_step [get_property [get_cells [exact $cell]] ref_name] $steps]
      set key "$cell $master"
      if {$master eq "" || [dict exists $tried $key]} {
        continue
      }
      dict set tried $key 1
      incr progress [try_swap $cell $master $endpoint]
    }
  }
  if {!$progress} {
    break
  }
}
puts "Hold swaps kept: [llength $swaps]"

# Slew: the driver of each net with a pin over its slew limit at either corner goes one flavour
# faster. A swap is kept only if the number of pins over their limit falls and neither slack total
# nor the worst setup slack gets worse, as above.
proc slew_violators {} {
  sta::with_output_to_variable text { report_check_types -max_slew -violators }
  set pins [dict create]
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      dict set pins $pin $slack
    } elseif {[string match "*VIOLATED*" $line]} {
      utl::error FLW 59 "a line of the slew report could not be read: $line"
    }
  }
  return $pins
}

set slew_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  set violators [slew_violators]
  puts "Slew round $round: [dict size $violators] pins over their limit"
  if {![dict size $violators]} {
    break
  }
  set drivers {}
  dict for {name slack} $violators {
    set pin [endpoint_object $name]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set cell [pin_cell $driver]
      if {$cell ne "" && [lsearch -exact $drivers $cell] < 0} {
        lappend drivers $cell
      }
    }
  }
  set progress 0
  # Try each faster flavour in turn, since one step can leave the pin over its limit. A delay cell
  # that hold repair put on a 72 um wire read 401.9 ps at R and 286.9 ps at SL.
  foreach cell $drivers {
    set object [get_cells [exact $cell]]
    set old [get_property $object ref_name]
    set count [dict size [slew_violators]]
    set hold_tns [total_negative_slack -min]
    set setup_tns [total_negative_slack -max]
    set setup_wns [worst_slack -max]
    set kept 0
    set master [flavour_step $old $faster]
    while {$master ne "" && ![dict exists $tried "$cell $master"]} {
      dict set tried "$cell $master" 1
      replace_cell $object $master
      set after [dict size [slew_violators]]
      if {$after < $count && [total_negative_slack -min] >= $hold_tns - 0.01
          && [total_negative_slack -max] >= $setup_tns - 0.01
          && [worst_slack -max] >= min($setup_wns, $setup_floor)} {
        lappend swaps [list $cell $old $master "slew: $count pins over" "$after pins over"]
        incr slew_swaps
        incr progress
        set kept 1
        break
      }
      set master [flavour_step $master $faster]
    }
    if {!$kept} {
      replace_cell $object $old
    }
  }
  if {!$progress} {
    break
  }
}
puts "Slew swaps kept: $slew_swaps, pins left over their limit: [dict size [slew_violators]]"

# Stop on any change other than a flavour swap
set changed 0
set report [open $build/reports/09_4_swaps.txt w]
puts $report "# Cells whose master the ECO changed: instance, master before, master after"
foreach instance [$block getInsts] {
  set name [$instance getName]
  set master [[$instance getMaster] getName]
  if {![dict exists $before $name]} {
    utl::error FLW 52 "the ECO added $name ($master)"
  }
  set old [dict get $before $name]
  if {$old eq $master} {
    continue
  }
  if {[regsub {_(L|R|SL)$} $old {}] ne [regsub {_(L|R|SL)$} $master {}]} {
    utl::error FLW 53 "the ECO changed $name from $old to $master, which is not a flavour swap"
  }
  incr changed
  puts $report "$name $old $master"
}
if {[llength [$block getInsts]] != [dict size $before]} {
  utl::error FLW 54 "the ECO removed cells"
}
puts $report "# Hold and slew swaps in the order kept: instance, before, after, and the endpoint hold slack (ps) or the pins over their slew limit, before and after"
foreach swap $swaps {
  puts $report "# $swap"
}
close $report
puts "Cells swapped to another flavour: $changed"

# Report the repaired timing. Only masters changed, so the loaded extraction still holds.
report_slack_summary $build/reports/09_4_slack.txt

# This session's database is not written: its resizer and global router take the wires off some
# nets of the swapped cells. flow/eco_apply.tcl applies the listed swaps to the routed database in
# a session of its own.
