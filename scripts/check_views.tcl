# Timing model against flat timing

# The bar is 5 ps, under the 8 ps hold uncertainty of every clock: a model that stays within it
# moves no port check of the top by more than the margin that the clocks already keep.
set bar 5.0

set views $::env(QDE_VIEWS)
set mode $::env(QDE_MODE)
set corner $::env(QDE_CORNER)
set library [expr {[info exists ::env(QDE_LIBERTY)] ? $::env(QDE_LIBERTY) : "$views/qde_${mode}_$corner.lib"}]
set earliest_library [expr {[info exists ::env(QDE_LIBERTY_MIN)] ? $::env(QDE_LIBERTY_MIN) : "$views/qde_${mode}_${corner}_min.lib"}]
set lef [expr {[info exists ::env(QDE_LEF)] ? $::env(QDE_LEF) : "$views/qde.lef"}]
set flat $views/check/qde_${mode}_$corner.flat
set edges $views/check/qde_${mode}_$corner.edges
set work $views/check

proc fail {message} {
  puts "VIEWS FAIL ($message)"
  exit 1
}

foreach file [list $library $earliest_library $lef $flat $edges $views/qde.v $work/qde_${mode}_$corner.sdc] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}

# Write a top that holds one block, its ports wired straight through
set netlist [open $views/qde.v]
set header {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(wire|[A-Za-z_]+_ASAP7_|endmodule)} $line]} break
  append header "$line\n"
}
close $netlist
set ports [regexp -all -inline -line {^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+);} $header]
set names [lmap {line name} $ports { set name }]
if {[llength $names] == 0} {
  fail "no ports in the header of $views/qde.v"
}
set top $work/qde_top.v
set out [open $top w]
puts $out "module qde_top ([join $names {, }]);"
foreach {line name} $ports {
  puts $out [string trim $line]
}
puts $out "  qde u_qde ([join [lmap name $names { string cat ".$name" "($name)" }] {, }]);"
puts $out "endmodule"
close $out
puts "Wrote $top with [llength $names] ports"

# Read the abstract and the models, the earliest one for hold
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $lef
read_liberty -max $library
read_liberty -min $earliest_library
read_verilog $top
link_design qde_top

# Match the abstract's pins with the model's ports
set master [[ord::get_db] findMaster qde]
if {$master eq "NULL"} {
  fail "no macro qde in $lef"
}
set lef_pins {}
foreach term [$master getMTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$term getName]
  }
}
set source [open $library]
set liberty_pins {}
foreach {match name} [regexp -all -inline {pin\("([^"]+)"\)} [read $source]] {
  if {$name ni {VDD VSS}} {
    lappend liberty_pins $name
  }
}
close $source
set missing_in_model {}
foreach pin $lef_pins {
  if {$pin ni $liberty_pins} {
    lappend missing_in_model $pin
  }
}
set missing_in_lef {}
foreach pin $liberty_pins {
  if {$pin ni $lef_pins} {
    lappend missing_in_lef $pin
  }
}
puts "Abstract pins [llength $lef_pins], model ports [llength $liberty_pins]"
set differences {}
if {[llength $missing_in_model]} {
  lappend differences "[lrange $missing_in_model 0 4] not in the model"
}
if {[llength $missing_in_lef]} {
  lappend differences "[lrange $missing_in_lef 0 4] not in the abstract"
}
if {[llength $differences]} {
  fail "pins differ: [join $differences {, }]"
}

# Read the constraints of the flat comparison, without the block's inner objects
set source [open $work/qde_${mode}_$corner.sdc]
set commands [split [string map [list "\\\n" ""] [read $source]] "\n"]
close $source
set kept 0
foreach command $commands {
  if {[regexp {get_pins|get_cells|get_nets} $command] || [string trim $command] eq ""} continue
  if {[string index [string trim $command] 0] eq "#"} continue
  eval $command
  incr kept
}
puts "Read $kept constraints of the flat comparison"

# Time each port through the model
proc port_slack {port side} {
  set slack [get_property [get_ports $port] slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return "-"
  }
  return [format %.2f $slack]
}

# Time a port without a clock only at the registers and outputs that it reaches, as the flat
# table does
# Flat timing also ends a bound from such a port at gate inputs that case analysis holds, where
# nothing is captured. A model has no arc for them, so their plain slacks are only listed.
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

proc port_group {port} {
  switch -glob -- $port {
    core_rst_n - link_rst_n - ahb_hresetn { return reset }
    hst_* { return hst }
    lnk_* { return lnk }
    ahb_* { return ahb }
    scan_* { return scan }
    test_mode - occ_sel* { return test }
    default { return other }
  }
}

set source [open $flat]
set rows {}
while {[gets $source line] >= 0} {
  if {[string index $line 0] eq "#"} continue
  lappend rows $line
}
close $source
if {![llength $rows]} {
  fail "no ports in $flat"
}

set name [expr {[info exists ::env(QDE_REPORT)] ? $::env(QDE_REPORT) : "agreement_${mode}_$corner"}]
set report [open $work/$name.txt w]
puts $report "# port, flat setup and hold, model setup and hold, differences (ps); $mode at $corner; rows marked\n# edges give the differences of setup rise, setup fall, hold rise and hold fall"
set worst {}
set derate_share {}
set unmatched 0

# Compare a flat slack with the model's, keep the group's largest difference, and return the
# difference as the report shows it
proc compare {flat_value model_value group label} {
  global worst unmatched
  if {$flat_value eq "-" && $model_value eq "-"} {
    return "-"
  }
  if {$flat_value eq "-" || $model_value eq "-"} {
    incr unmatched
    return unmatched
  }
  set difference [expr {abs($model_value - $flat_value)}]
  if {![dict exists $worst $group] || $difference > [lindex [dict get $worst $group] 0]} {
    dict set worst $group [list $difference $label]
  }
  return [format %.2f $difference]
}
set held_gates {}
foreach row $rows {
  lassign $row port setup_derated hold_derated flat_setup flat_hold start flat_plain
  if {$start eq "unclocked"} {
    set model_setup [capture_slack $port max]
    set model_hold [capture_slack $port min]
    set model_plain [port_slack $port max]
    if {$flat_plain ne $model_plain && !([string is double -strict $flat_plain] && [string is double -strict $model_plain]
        && abs($flat_plain - $model_plain) <= 0.05)} {
      lappend held_gates [list $port $flat_plain $model_plain]
    }
  } else {
    set model_setup [port_slack $port max]
    set model_hold [port_slack $port min]
  }
  set group [port_group $port]
  set differences {}
  foreach flat_value [list $flat_setup $flat_hold] model_value [list $model_setup $model_hold] {
    lappend differences [compare $flat_value $model_value $group $port]
  }
  foreach derated [list $setup_derated $hold_derated] plain [list $flat_setup $flat_hold] {
    if {$derated ne "-" && $plain ne "-"} {
      set share [expr {$plain - $derated}]
      if {![dict exists $derate_share $group] || $share > [dict get $derate_share $group]} {
        dict set derate_share $group $share
      }
    }
  }
  puts $report "$port $flat_setup $flat_hold $model_setup $model_hold [join $differences]"
}

# Compare each edge of the clocked ports as well, so that a model arc of the edge that does not
# set a port's worst slack is still checked
set source [open $edges]
set compared 0
while {[gets $source line] >= 0} {
  if {[string index $line 0] eq "#" || [string trim $line] eq ""} continue
  if {[llength $line] != 5} {
    fail "unparsed line in $edges: $line"
  }
  set port [lindex $line 0]
  set group [port_group $port]
  set differences {}
  foreach check {setup_rise setup_fall hold_rise hold_fall} flat_value [lrange $line 1 end] \
      side {max_rise max_fall min_rise min_fall} {
    lappend differences [compare $flat_value [port_slack $port $side] $group \
      "$port ([string map {_ { }} $check])"]
  }
  puts $report "$port edges [join $differences]"
  incr compared
}
close $source
if {!$compared} {
  fail "no ports in $edges"
}
puts "Compared both edges of $compared clocked ports"
close $report

# Judge each group
set failed 0
puts [format "%-6s %-10s %-34s %s" group "worst (ps)" "at port" "derates take (ps)"]
foreach group {hst lnk ahb scan test reset other} {
  if {![dict exists $worst $group]} continue
  lassign [dict get $worst $group] difference port
  set share [expr {[dict exists $derate_share $group] ? [format %.1f [dict get $derate_share $group]] : "-"}]
  set verdict ok
  if {$difference > $bar} {
    set verdict FAIL
    incr failed
  }
  puts [format "%-6s %10.2f %-34s %8s  %s" $group $difference $port $share $verdict]
}
foreach row $held_gates {
  lassign $row port flat_value model_value
  puts "not judged: $port with its ends at held gates, setup slack $flat_value ps flat and $model_value ps through the model"
}
if {$unmatched} {
  fail "$unmatched checks timed on one side only"
}
if {$failed} {
  fail "$failed groups differ by more than $bar ps in $mode at $corner"
}
puts "VIEWS PASS ($mode at $corner, every group within $bar ps)"
