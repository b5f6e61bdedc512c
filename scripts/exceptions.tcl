# Abakan-QDE timing exception count

source flow/settings.tcl

set database [expr {[info exists ::env(QDE_DATABASE)] ? $::env(QDE_DATABASE) : "build/qde/10_final.odb"}]
set mode [expr {[info exists ::env(QDE_MODE)] ? $::env(QDE_MODE) : "func"}]
set out [expr {[info exists ::env(QDE_OUT)] ? $::env(QDE_OUT) : "build/exceptions/$mode.tsv"}]
set sdc constraints/qde_$mode.sdc

proc stop {reason} {
  puts "EXCEPTIONS FAIL ($reason)"
  exit 1
}

foreach file [list $database $sdc] {
  if {![file exists $file]} {
    stop "missing $file"
  }
}

# Read the slow corner, which serves for the path structure in every mode
suppress_message STA 1212
foreach flavour {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach master $memory_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_db $database
puts "Database $database, mode $mode"

# Read the mode's constraints from the project's root, and stop on any object that they miss
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
if {[regexp -line {^.*(not found|no valid objects).*$} $messages line]} {
  stop "$sdc names an object that the design lacks: $line"
}
set_propagated_clock [all_clocks]

# Collect every exception line of the mode, with the comment block that gives its reason
set kinds {set_max_delay set_false_path set_multicycle_path set_case_analysis set_sense set_disable_timing set_clock_groups}
set exceptions {}
set pending [list $sdc]
while {[llength $pending] > 0} {
  set file [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set comment {}
  set number 0
  foreach text $lines {
    incr number
    set text [string trim $text]
    if {$text eq ""} {
      set comment {}
    } elseif {[string index $text 0] eq "#"} {
      lappend comment [string trim [string range $text 1 end]]
    } elseif {[regexp {^source\s+(constraints/\S+)} $text -> included]} {
      lappend pending $included
    } elseif {[regexp {^(\w+)} $text -> command] && $command in $kinds} {
      lappend exceptions [list $file $number $text [join $comment " "]]
    }
  }
}
puts "[llength $exceptions] exception lines in $sdc and the files that it sources"

# Record the points of an exception line by evaluating it with the commands replaced
namespace eval capture {
  variable points
  foreach command $::kinds {
    proc $command {args} {
      variable points
      set points $args
    }
  }
}

proc points_of {text} {
  namespace eval capture $text
  return $capture::points
}

# Endpoints of the paths between two sets of points, each with its launching clock
proc path_ends {delay selection} {
  set found {}
  foreach path_end [find_timing_paths {*}$selection -path_delay $delay \
                      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set clock [get_property $path_end startpoint_clock]
    lappend found [list [$path_end pin] [expr {$clock eq "" || $clock eq "NULL" ? "" : [get_name $clock]}]]
  }
  return $found
}

# Clocks at the register or memory that owns an endpoint pin
proc capture_clocks {pin} {
  if {[get_property $pin is_port]} {
    return {}
  }
  set clocks {}
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other is_register_clock]} {
      foreach clock [get_property $other clocks] {
        lappend clocks [get_name $clock]
      }
    }
  }
  return [lsort -unique $clocks]
}

# Register and memory clock pins below a clock pin, through the tree's buffers, inverters and OR cells
proc clock_sinks {pin_name} {
  set block [ord::get_db_block]
  regexp {^(.*)/([^/]+)$} $pin_name -> instance term
  set nets [list [[[$block findInst $instance] findITerm $term] getNet]]
  set sinks 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[regexp {^(BUF|INV|OR2)} [[[$iterm getInst] getMaster] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        incr sinks
      }
    }
  }
  return $sinks
}

# Count the endpoints of one path exception's paths, and those launched and captured by the same clock
proc count_paths {selection} {
  set ends [path_ends max $selection]
  set same 0
  foreach end $ends {
    lassign $end pin launch
    if {$launch ne "" && $launch in [capture_clocks $pin]} {
      incr same
      puts "  same clock $launch at [get_full_name $pin]"
    }
  }
  return [list [llength $ends] $same]
}

proc show {row} {
  lassign $row mode file number command endpoints same
  puts [format "%-8s %-34s %-18s %6s endpoints %4s same clock" $mode "$file:$number" $command $endpoints $same]
}

# Count every exception line
set rows {}
set selections {}
foreach exception $exceptions {
  lassign $exception file number text reason
  regexp {^(\w+)} $text -> command
  set endpoints ""
  set same ""
  set selection {}
  if {$command in {set_max_delay set_false_path set_multicycle_path}} {
    set points [points_of $text]
    foreach option {-from -through -to} {
      set index [lsearch -exact $points $option]
      if {$index >= 0} {
        lappend selection $option [lindex $points [expr {$index + 1}]]
      }
    }
    lassign [count_paths $selection] endpoints same
  } elseif {$command eq "set_sense"} {
    set endpoints [clock_sinks [get_full_name [lindex [points_of $text] end]]]
  }
  lappend selections $selection
  lappend rows [list $mode $file $number $command $endpoints $same "" $text $reason]
  show [lindex $rows end]
}

# Lift test_mode in func mode and count the lines between clocks again. The pin holds each PLL
# gate's enable at 1, and OpenSTA then passes no rising edge through the ICG cell, so no PLL clock
# reaches a register.
if {$mode eq "func"} {
  unset_case_analysis [get_ports test_mode]
  puts "Case analysis on test_mode lifted for the lines between clocks"
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set selection [lindex $selections $index]
    if {[llength $selection] > 0 && [string match "*get_clocks*" [lindex $rows $index 7]]} {
      lassign [count_paths $selection] endpoints same
      lset rows $index 4 $endpoints
      lset rows $index 5 $same
      show [lindex $rows $index]
    }
  }
}

# Lift each hold false path in turn and count the hold checks that it removed
for {set index 0} {$index < [llength $rows]} {incr index} {
  set selection [lindex $selections $index]
  if {[lindex $rows $index 3] ne "set_false_path" || ![string match "* -hold *" [lindex $rows $index 7]]} continue
  unset_path_exceptions -hold {*}$selection
  set checks [llength [path_ends min $selection]]
  lset rows $index 6 $checks
  puts "$mode [lindex $rows $index 1]:[lindex $rows $index 2] removes $checks hold checks"
}

# Write the rows
file mkdir [file dirname $out]
set channel [open $out w]
foreach row $rows {
  puts $channel [join $row "\t"]
}
close $channel
puts "EXCEPTIONS DONE $mode [llength $rows] lines, written to $out"
