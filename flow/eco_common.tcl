# Abakan-QDE procedures shared by the stages that work on the routed database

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

# Every pin over its slew limit with its slack, from the checker's report; a line of the report
# that names a violation and cannot be read stops the stage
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
