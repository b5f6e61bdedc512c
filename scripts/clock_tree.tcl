# Abakan-QDE clock tree insertion and skew

source flow/settings.tcl

# Targets of the specification, in ps
set insertion_limit 350.0
set skew_limit 80.0
set tree_clocks {core_clk core_pll_clk link_clk link_pll_clk}

# Inputs: database, mode, corner and optional SPEF
set database [expr {[info exists ::env(QDE_DATABASE)] ? $::env(QDE_DATABASE) : "build/qde/10_final.odb"}]
set mode [expr {[info exists ::env(QDE_MODE)] ? $::env(QDE_MODE) : "func"}]
set corner [expr {[info exists ::env(QDE_CORNER)] ? $::env(QDE_CORNER) : "SS"}]
set spef [expr {[info exists ::env(QDE_SPEF)] ? $::env(QDE_SPEF) : ""}]
set failed 0

proc stop {reason} {
  puts "CLOCK TREE FAIL ($reason)"
  exit 1
}

if {$corner ni {SS FF}} {
  stop "corner $corner is neither SS nor FF"
}
set sdc constraints/qde_$mode.sdc
foreach file [list $database $sdc] {
  if {![file exists $file]} {
    stop "missing $file"
  }
}

# Read this corner's Liberty alone, and the memories' only view
suppress_message STA 1212
set libraries {}
foreach flavour {LVT RVT SLVT} {
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
foreach master $memory_masters {
  lappend libraries $platform/lib/NLDM/$master.lib
}
foreach library $libraries {
  if {![file exists $library]} {
    stop "missing $library"
  }
  read_liberty $library
}
puts "Read [llength $libraries] Liberty files of corner $corner"

# Read the design and the mode's constraints
read_db $database
puts "Database $database, mode $mode ($sdc)"
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
if {[regexp -line {^.*(not found|no valid objects).*$} $messages line]} {
  stop "$sdc names an object that the design lacks: $line"
}

# Remove the on-chip variation derates, so that the figures are the corner's own delays
unset_timing_derate

# Lift test_mode in func mode. It holds each PLL gate's enable at 1, and OpenSTA then passes no
# rising edge through the ICG cell. The tree itself is the same in both states of the pin.
if {$mode eq "func"} {
  unset_case_analysis [get_ports test_mode]
  puts "Case analysis on test_mode lifted, so that the rising edge passes the PLL gates"
}

# Propagate the clocks first, because the wire estimate skips the nets of an ideal clock
set_propagated_clock [all_clocks]

# Take wires from the SPEF, else estimate them from placement, with clock wires on the lowest clock layer
if {$spef ne ""} {
  if {![file exists $spef]} {
    stop "missing $spef"
  }
  read_spef $spef
  puts "Parasitics from $spef"
} else {
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set clock_layer [lindex [split $clock_layers -] 0]
  set_wire_rc -clock -layer $clock_layer
  estimate_parasitics -placement
  puts "Parasitics estimated from placement, clock wires on $clock_layer"
}

# Time the design once, because a pin's arrival read before any search finds no timing graph
sta::with_output_to_variable worst { report_wns -digits 1 }
puts "Timed: [string trim $worst]"

# Measure each tree from its PLL port to every flop and memory clock pin it reaches
# The controller's own flops sit ahead of its output, on the PLL clock, and share no data path
# with the tree's leaves. They count toward the insertion delay but not toward the skew.
puts [format "%-9s %-13s %6s %10s %10s %8s %10s %10s  %s" clock port leaves "early(ps)" "late(ps)" "skew(ps)" \
  "own(ps)" "insert(ps)" verdict]
foreach {clock port} $tree_clocks {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    puts [format "%-9s %-13s  no such clock in $sdc" $clock $port]
    incr failed
    continue
  }
  set origin [get_property [sta::find_pin $port] arrival_max_rise]

  # Gather flop clock pins, then every memory pin that carries a clock
  set candidates [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock]]
  foreach memory [get_cells -quiet -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -quiet -of_objects $memory -filter "direction == input"] {
      lappend candidates $pin
    }
  }

  set early ""
  set late ""
  set count 0
  set controller_count 0
  set controller_arrivals {}
  set unknown {}
  set seen [dict create]
  foreach pin $candidates {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    if {$clock ni [lmap found [get_property $pin clocks] { get_name $found }]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend unknown $name
      continue
    }
    set delay [expr {$arrival - $origin}]
    if {[string match u_occ_* $name]} {
      incr controller_count
      lappend controller_arrivals $delay
      continue
    }
    incr count
    if {$early eq "" || $delay < $early} {
      set early $delay
      set early_pin $name
    }
    if {$late eq "" || $delay > $late} {
      set late $delay
      set late_pin $name
    }
  }
  if {$count == 0 || [llength $unknown]} {
    puts [format "%-9s %-13s %6d  no arrivals at %d sinks %s" $clock $port $count [llength $unknown] [lrange $unknown 0 2]]
    incr failed
    continue
  }
  set skew [expr {$late - $early}]
  set own [expr {$controller_count ? [tcl::mathfunc::max {*}$controller_arrivals] : 0.0}]
  set insertion [expr {max($late, $own)}]
  set holds [expr {$insertion <= $insertion_limit && $skew <= $skew_limit}]
  if {!$holds} {
    incr failed
  }
  puts [format "%-9s %-13s %6d %10.1f %10.1f %8.1f %10s %10.1f  %s" $clock $port $count $early $late $skew \
    [expr {$controller_count ? [format %.1f $own] : "none"}] $insertion [expr {$holds ? "ok" : "FAIL"}]]
  puts "          earliest leaf $early_pin"
  puts "          latest leaf   $late_pin"
  puts "          controller's own flops $controller_count, latest at [format %.1f $own] ps"
}

# Give the verdict
set title "mode $mode, corner $corner, insertion at most $insertion_limit ps, skew at most $skew_limit ps"
if {$failed} {
  puts "CLOCK TREE FAIL ($title)"
  exit 1
}
puts "CLOCK TREE PASS ($title)"
