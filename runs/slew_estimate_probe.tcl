# Abakan-QDE probe: every data pin over 100 ps of slew at SS, FF and TT, on the global-route
# estimate of 09_2_groute.odb or on sign-off's extraction of 10_final.odb
#
# This is the probe behind the load split of flow/load_split.tcl, kept as it was run on the slew
# margin pass's build folder (runs/load_split_pass.rst):
#   QDE_BUILD=<build>/qde QDE_DB=09_2_groute QDE_OUT=<folder> openroad -no_init -exit runs/slew_estimate_probe.tcl
#   QDE_BUILD=<build>/qde QDE_DB=10_final QDE_SPEF=<build>/signoff/qde/parasitics QDE_OUT=<folder> openroad ...
# and then runs/slew_estimate_probe.py compares the two.

set corners {SS FF TT}
source flow/common.tcl
set which $::env(QDE_DB)
set out $::env(QDE_OUT)
read_db $build/$which.odb
set ::clock_tree_built 1
read_constraints flow/qde.sdc
set_propagated_clock [all_clocks]
set_wire_parasitics
if {$which eq "09_2_groute"} {
  estimate_parasitics -global_routing
} else {
  foreach corner $corners {
    read_spef -corner $corner $::env(QDE_SPEF)/$corner.spef
  }
}
set_max_transition 100 [current_design]
foreach corner $corners {
  report_check_types -max_slew -violators -corner $corner -digits 1 > $out/slew_${which}_$corner.rpt
}

# For the routed database, list each net with a pin over 180 ps at FF: its gate inputs and driver
if {$which ne "09_2_groute"} {
  set block [ord::get_db_block]
  set worst {}
  set source [open $out/slew_${which}_FF.rpt]
  while {[gets $source line] >= 0} {
    if {![regexp {^(\S+)/([^/\s]+)\s+100\.0\s+([0-9.]+)\s} $line -> inst term slew]} continue
    if {$slew <= 180} continue
    set net [[[$block findInst $inst] findITerm $term] getNet]
    set name [$net getName]
    if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $slew $inst/$term]
    }
  }
  close $source
  set table [open $out/nets_${which}_FF.txt w]
  puts $table "# net gate_inputs driver worst_pin routed_slew_ps"
  dict for {name value} $worst {
    set net [$block findNet $name]
    set inputs 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr inputs
      }
    }
    set driver [$net getFirstOutput]
    set master [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
    puts $table "$name $inputs $master [lindex $value 1] [lindex $value 0]"
  }
  close $table
}
