# Abakan-QDE stage setup

source flow/settings.tcl
set build $::env(QDE_BUILD)

# Read the slow corner, and the fast one too where a stage sets corners before this file
if {![info exists corners]} {
  set corners SS
}
suppress_message STA 1212
define_corners {*}$corners
foreach corner $corners {
  foreach flavour {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  foreach master $memory_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
}

# Legalize with the cells' padding, which the placer keeps only for the session
proc legalize {} {
  set_placement_padding -global -left $::cell_padding -right $::cell_padding
  detailed_placement
}

# Read constraints, and stop on any object that they name and the design lacks
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  if {[regexp -line {^.*(not found|no valid objects).*$} $messages line]} {
    utl::error FLW 1 "$file names an object that the design lacks: $line"
  }
}

# Stop on a combinational loop, and on any endpoint that no clock or delay reaches
proc check_constrained {} {
  sta::with_output_to_variable found { check_setup -verbose -loops }
  if {[string trim $found] ne ""} {
    puts $found
    utl::error FLW 3 "the netlist has a combinational loop"
  }
  sta::with_output_to_variable found { check_setup -verbose -unconstrained_endpoints -generated_clocks }
  if {[string trim $found] ne ""} {
    puts $found
    utl::error FLW 2 "the constraints leave endpoints unconstrained"
  }
}

# Find the controller whose clock reaches a flop, through any buffers on the way
proc clock_domain {instance} {
  set net [[$instance findITerm CLK] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set source [[$net getFirstOutput] getInst]
    if {[regexp {^u_occ_(\w+)\.} [$source getName] -> domain]} {
      return $domain
    }
    set inputs {}
    foreach term [$source getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Estimate wires as the extraction rules do
proc set_wire_parasitics {} {
  global platform
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# Summarize each clock's worst slacks and the sum of its setup misses (TNS) at each corner
# A path list lives only until the next search, so its slacks are read at once.
proc report_slack_summary {file} {
  global corners
  set summary [open $file w]
  foreach corner $corners {
    foreach clock [all_clocks] {
      set paths [find_timing_paths -scenes $corner -path_delay max -to $clock -group_path_count 1]
      if {![llength $paths]} continue
      set setup [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
      set total 0.0
      foreach path [find_timing_paths -scenes $corner -path_delay max -to $clock -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1] {
        set total [expr {$total + [get_property $path slack]}]
      }
      set paths [find_timing_paths -scenes $corner -path_delay min -to $clock -group_path_count 1]
      set hold [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }] inf]
      puts $summary [format "%-3s %-9s worst setup slack %8.1f ps, TNS %10.1f ps, worst hold slack %7.1f ps" \
        $corner [get_name $clock] $setup $total $hold]
    }
  }
  close $summary
  puts [exec cat $file]
}
