# Abakan-QDE hand-off views

# One corner and one mode a session, since with several corners loaded a fast view takes the
# slow clock-to-output, and a session cannot drop a mode's constraints once they are read
set corners $::env(QDE_CORNER)
set mode $::env(QDE_MODE)
source flow/common.tcl
set views $build/views
file mkdir $views
read_db $build/10_final.odb
read_spef $build/10_final.spef
set ::clock_tree_built 1

# Open the clock gates whose enable a mode holds at 1
# OpenSTA passes no rising edge through an ICG whose enable is a constant 1, so every register
# behind a controller would be left unclocked. A logic value of don't care on the enable lets
# the edges through and keeps the mode's case analysis everywhere else.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
foreach gate $gates {
  set_logic_dc [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
}
puts "Opened [llength $gates] clock gates"

# Hold back the port drivers and delays while the mode is read
# write_timing_model counts an input's driving cell into every arc of the model, so the
# drivers never reach the timer. The port delays are kept as text for the mode's SDC and
# replaced by plain ones for the timing comparison.
set held_drivers {}
set held_delays {}

proc object_names {objects} {
  lmap object $objects { get_full_name $object }
}

proc hold_driver {args} {
  set ports [lindex $args end]
  lappend ::held_drivers [list {*}[lrange $args 0 end-1] [object_names $ports]]
}

proc hold_delay {command args} {
  set words {}
  set clock ""
  for {set index 0} {$index < [llength $args] - 1} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -clock {
        set clock [lindex $args [incr index]]
        lappend words -clock $clock
      }
      -reference_pin {
        set pin [lindex $args [incr index]]
        lappend words -reference_pin [list pin [get_full_name $pin]]
      }
      default {
        lappend words $word
      }
    }
  }
  set ports [object_names [lindex $args end]]
  lappend ::held_delays [list $command $clock $words $ports]
}

proc hold_load {args} {
  foreach port [object_names [lindex $args end]] {
    dict set ::held_loads $port [lindex $args end-1]
  }
  qde_set_load {*}$args
}

set held_loads {}
rename set_load qde_set_load
proc set_load {args} { hold_load {*}$args }
rename set_driving_cell qde_set_driving_cell
rename set_input_delay qde_set_input_delay
rename set_output_delay qde_set_output_delay
proc set_driving_cell {args} { hold_driver {*}$args }
proc set_input_delay {args} { hold_delay set_input_delay {*}$args }
proc set_output_delay {args} { hold_delay set_output_delay {*}$args }

read_constraints constraints/qde_$mode.sdc

rename set_load {}
rename qde_set_load set_load
rename set_driving_cell {}
rename set_input_delay {}
rename set_output_delay {}
rename qde_set_driving_cell set_driving_cell
rename qde_set_input_delay set_input_delay
rename qde_set_output_delay set_output_delay
set_propagated_clock [all_clocks]
puts "Held [llength $held_drivers] driver and [llength $held_delays] delay commands of $mode"

# Write the timing model
# Its clock-to-output tables, and the setup arcs of bounds that ignore clock latency, are
# calibrated afterwards against the flat timing found below.
file mkdir $views/check
set model $views/check/qde_${mode}_$corners.model.lib
write_timing_model -library_name qde_${mode}_$corners -cell_name qde $model
puts "Wrote $model"

# Write the mode's constraints, once, from the slow corner
# The reference registers of the port budgets are the ones that this corner chooses.
proc sdc_objects {names kind} {
  return "\[get_$kind {$names}\]"
}

if {$corners eq "SS"} {
  set sdc $views/qde_$mode.sdc
  write_sdc -no_timestamp $sdc.timer
  set timer [open $sdc.timer]
  set lines [split [string map [list "\\\n" ""] [read $timer]] "\n"]
  close $timer
  file delete $sdc.timer
  set out [open $sdc w]
  puts $out "# Abakan-QDE $mode mode, written by flow/views.tcl from constraints/qde_$mode.sdc"
  foreach line $lines {
    if {![string match "set_logic_dc*" $line]} {
      puts $out $line
    }
  }
  puts $out "\n# Port budgets against the registers nearest each clock's mean arrival"
  foreach delay $held_delays {
    lassign $delay command clock words ports
    set text {}
    foreach word $words {
      if {[lindex $word 0] eq "pin" && [llength $word] == 2} {
        lappend text [sdc_objects [lindex $word 1] pins]
      } else {
        lappend text $word
      }
    }
    puts $out "$command [join $text] [sdc_objects $ports ports]"
  }
  puts $out "\n# Port drivers"
  foreach driver $held_drivers {
    puts $out "set_driving_cell [join [lrange $driver 0 end-1]] [sdc_objects [lindex $driver end] ports]"
  }
  close $out
  puts "Wrote $sdc"
}

# Time every port bit against plain budgets for the comparison with the model
# Each port keeps the clocks that the mode gives it, at zero delay from the clock's source.
foreach delay $held_delays {
  lassign $delay command clock words ports
  foreach side {-max -min} {
    $command 0 -clock $clock $side -add_delay [get_ports $ports]
  }
}

proc port_slack {port side} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} {
    return "-"
  }
  set slack [get_property [get_ports $port] slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return "-"
  }
  return [format %.2f $slack]
}

# Time a port without a clock only at the registers and outputs that it reaches
# Flat timing also ends a bound from a port at any gate input whose output case analysis holds
# (occ_sel in func stops at gates that test_mode closes). Nothing is captured there, and no
# model arc can carry it, so those ends are left to the plain slack kept beside.
proc capture_slack {port side} {
  set worst ""
  foreach end [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$end target_clk_edge] eq "NULL" && ![$end is_output_delay]} continue
    set slack [$end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return "-"
  }
  return [sta::format_time $worst 2]
}

set timed {}
foreach delay $held_delays {
  lappend timed {*}[lindex $delay 3]
}
set timed [lsort -unique $timed]

# Give every other input a zero delay without a clock
# The resets, and the scan and test pins in func, are bounded only by maximum delays from the
# port, which are timed from an arrival at the port.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[object_names [get_property $clock sources]]
}
set unclocked {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name ni $clock_ports && $name ni $timed} {
    set_input_delay 0 $port
    lappend unclocked $name
  }
}
set timed [lsort [concat $timed $unclocked]]
puts "Gave [llength $unclocked] inputs a zero delay without a clock"

set slacks {}
foreach derated {yes no} {
  if {$derated eq "no"} {
    set memories [get_cells -hierarchical -filter "ref_name =~ fake*"]
    foreach side {-early -late} {
      set_timing_derate $side 1.0
      set_timing_derate $side -cell_delay 1.0 $memories
    }
  }
  foreach port $timed {
    if {$port in $unclocked} {
      dict lappend slacks $port [capture_slack $port max] [capture_slack $port min]
    } else {
      dict lappend slacks $port [port_slack $port max] [port_slack $port min]
    }
  }
}
foreach port $unclocked {
  dict lappend slacks $port unclocked [port_slack $port max]
}

# Keep each clocked port's slack of each edge as well, still without derates, so that the views
# check compares a model's rising and falling arcs one by one and not only the worse of the two
set edges [open $views/check/qde_${mode}_$corners.edges w]
puts $edges "# port setup_rise setup_fall hold_rise hold_fall (ps, without derates), flat timing of $build/10_final.odb"
foreach port $timed {
  if {$port in $unclocked} continue
  set row [list $port]
  foreach side {max min} {
    foreach edge {rise fall} {
      lappend row [port_slack $port ${side}_$edge]
    }
  }
  puts $edges [join $row]
}
close $edges

# Find each input's worst bound that ignores clock latency
# write_timing_model takes the capturing register's clock arrival off every setup arc. A
# maximum delay with -ignore_clock_latency does not count that arrival, so through the model
# the bound would read it as extra slack. The worst data arrival plus setup time under such a
# bound is kept for each input edge and clock edge, and the calibration raises the arcs to it.
set bounds [open $views/check/qde_${mode}_$corners.inputs w]
puts $bounds "# port input_edge clock_pin clock_edge arrival_plus_setup (ps, under maximum delays that ignore clock latency)"
set bounded 0

# List the inputs that start such bounds, then find each one's worst bound alone
# An input that is never the worst path at any of its endpoints would be missed here, and the
# views check would then show its difference.
set inputs [get_ports -filter "direction == input"]
set starts {}
foreach end [find_timing_paths -from $inputs -path_delay max -path_group {{path delay}} -group_path_count 10000000 -endpoint_path_count 1] {
  dict set starts [get_full_name [get_property $end startpoint]] 1
}
foreach port [lsort [dict keys $starts]] {
  foreach edge {rise fall} {
    set worst {}
    set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      if {![$end is_path_delay] || [$end target_clk_edge] eq "NULL"} continue
      set clock_edge [$end target_clk_edge]
      set key [list [get_name [$clock_edge clock]] [expr {[$clock_edge transition] eq "^" ? "rise" : "fall"}]]
      set value [expr {[$end data_arrival_time] + [$end margin]}]
      if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
        dict set worst $key $value
      }
    }
    dict for {key value} $worst {
      lassign $key clock clock_edge
      foreach pin [get_property [get_clocks $clock] sources] {
        puts $bounds "$port $edge [get_full_name $pin] $clock_edge [sta::format_time $value 5]"
        incr bounded
      }
    }
  }
}
close $bounds
puts "Found $bounded input bounds that ignore clock latency"

# Find each output's flat arrival at its stated load, latest and earliest
set arrivals [open $views/check/qde_${mode}_$corners.outputs w]
puts $arrivals "# port load latest_rise latest_fall earliest_rise earliest_fall (fF, ps from the clock edge)"
foreach port [lsort [dict keys $held_loads]] {
  set row [list $port [dict get $held_loads $port]]
  foreach side {max min} {
    foreach edge {rise fall} {
      set paths [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side]
      if {[llength $paths] != 1} {
        lappend row -
        continue
      }
      set last [lindex [get_property [lindex $paths 0] points] end]
      lappend row [format %.3f [get_property $last arrival]]
    }
  }
  puts $arrivals [join $row]
}
close $arrivals

set check_sdc $views/check/qde_${mode}_$corners.sdc
write_sdc -no_timestamp $check_sdc

# Stop on a maximum delay that counts clock latency, since the input bounds above are taken as
# ignoring it
set source [open $check_sdc]
set commands [split [string map [list "\\\n" ""] [read $source]] "\n"]
close $source
foreach command $commands {
  if {[string match "set_max_delay *" $command] && ![string match "*-ignore_clock_latency*" $command]} {
    utl::error FLW 90 "the model's input bounds leave out clock latency, which this bound counts: $command"
  }
}
set table [open $views/check/qde_${mode}_$corners.flat w]
puts $table "# port setup_derated hold_derated setup hold \[unclocked plain_setup\] (ps), flat timing of $build/10_final.odb"
dict for {port values} $slacks {
  puts $table "$port [join $values]"
}
close $table
puts "Timed [dict size $slacks] ports flat"

# Write the abstract once
# The supply straps on M8 and M9 become the supply pins, and those layers carry no obstruction
# around them, so the block is obstructed only up to M7, its top signal layer.
if {$corners eq "SS" && $mode eq "func"} {
  set lef $views/qde.lef
  write_abstract_lef -bloat_occupied_layers $lef.full

  # Collect the straps of each supply net
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set straps {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M8 M9}} continue
        set corners_um [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $units} }]
        dict lappend straps [$net getName] $layer [format "%.3f %.3f %.3f %.3f" {*}$corners_um]
      }
    }
  }

  # Replace the supply pins and drop the M8 and M9 obstructions
  set source [open $lef.full]
  set lines [split [read $source] "\n"]
  close $source
  set out [open $lef w]
  set skipping ""
  set in_obstruction 0
  foreach line $lines {
    if {$skipping ne ""} {
      if {$line eq "  END $skipping"} {
        set skipping ""
      }
      continue
    }
    if {[regexp {^  PIN (\S+)$} $line -> pin] && [dict exists $straps $pin]} {
      set use [expr {[[[ord::get_db_block] findNet $pin] getSigType] eq "POWER" ? "POWER" : "GROUND"}]
      puts $out "  PIN $pin\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT"
      foreach layer {M8 M9} {
        puts $out "      LAYER $layer ;"
        foreach {strap_layer box} [dict get $straps $pin] {
          if {$strap_layer eq $layer} {
            puts $out "        RECT  $box ;"
          }
        }
      }
      puts $out "    END\n  END $pin"
      set skipping $pin
      continue
    }
    if {$line eq "  OBS"} {
      set in_obstruction 1
    }
    if {$in_obstruction && [regexp {^    LAYER (\S+) ;} $line -> layer]} {
      set dropped [expr {$layer in {M8 M9}}]
    }
    if {$in_obstruction && [info exists dropped] && $dropped && [regexp {^    LAYER|^     RECT} $line]} {
      continue
    }
    puts $out $line
  }
  close $out
  file delete $lef.full
  puts "Wrote $lef with [expr {[llength [join [dict values $straps]]] / 2}] supply straps as pins"
}
