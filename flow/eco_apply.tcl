# Abakan-QDE timing ECO: the flavour swaps applied to the routed database
#
# flow/eco.tcl lists the swaps in reports/09_4_swaps.txt. This session reads the routed database
# afresh, with no router or resizer started, so that a master swap leaves every wire in place, and
# stops on any listed change that is not a flavour swap of the cell's present master.

set build $::env(QDE_BUILD)
read_db $build/09_3_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

set list [open $build/reports/09_4_swaps.txt]
set applied 0
while {[gets $list line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  # Names may carry backslashes, so the line is split on spaces, not read as a Tcl list
  set fields [split $line " "]
  if {[llength $fields] != 3} {
    utl::error FLW 55 "09_4_swaps.txt has a line that is not instance, master before, master after: $line"
  }
  lassign $fields name old new
  set instance [$block findInst $name]
  if {$instance eq "NULL"} {
    utl::error FLW 56 "09_4_swaps.txt names $name, which the routed database lacks"
  }
  if {[[$instance getMaster] getName] ne $old} {
    utl::error FLW 57 "$name is [[$instance getMaster] getName] in the routed database, not $old"
  }
  if {[regsub {_(L|R|SL)$} $old {}] ne [regsub {_(L|R|SL)$} $new {}]} {
    utl::error FLW 53 "the ECO changed $name from $old to $new, which is not a flavour swap"
  }
  set master [$db findMaster $new]
  if {$master eq "NULL" || ![$instance swapMaster $master]} {
    utl::error FLW 58 "$name could not take the master $new"
  }
  incr applied
}
close $list
puts "Flavour swaps applied: $applied"

if {![design_is_routed]} {
  utl::error FLW 51 "some nets are not routed after the ECO"
}
write_db $build/09_4_eco.odb
