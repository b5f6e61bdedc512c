# Abakan-QDE threshold flavour share

# Target of the specification
set slvt_limit 28.0

set database [expr {[info exists ::env(QDE_DATABASE)] ? $::env(QDE_DATABASE) : "build/qde/10_final.odb"}]
if {![file exists $database]} {
  puts "VT FAIL (missing $database)"
  exit 1
}
read_db $database
set block [ord::get_db_block]
puts "Database $database"

# Count logic cells by the suffix of their master
# Fill, tap and decap cells are physical only and carry no function, so they are left out of
# the share, as are the memories.
set counts [dict create SL 0 L 0 R 0 SRAM 0]
set skipped [dict create physical 0 memory 0]
set unparsed {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr skipped memory
  } elseif {[regexp {^(FILLER|FILLERxp5|TAPCELL|DECAP)} $name] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    dict incr skipped physical
  } elseif {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unparsed "[$instance getName] ($name)"
  }
}

# Report the share
set total [tcl::mathfunc::max 1 [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R] + [dict get $counts SRAM]}]]
puts [format "%-6s %8s %7s" flavour cells share]
foreach {flavour label} {SL SLVT L LVT R RVT SRAM SRAM} {
  puts [format "%-6s %8d %6.2f%%" $label [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
puts [format "%-6s %8d" total $total]
puts "Left out: [dict get $skipped physical] fill, tap and decap cells, [dict get $skipped memory] memories"

# Judge it
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {[llength $unparsed]} {
  puts "VT FAIL ([llength $unparsed] cells of no known flavour: [lrange $unparsed 0 3])"
  exit 1
}
if {$total < 1000} {
  puts "VT FAIL (only $total logic cells counted)"
  exit 1
}
if {$share > $slvt_limit} {
  puts [format "VT FAIL (SLVT %.2f%% of %d cells, limit %.0f%%)" $share $total $slvt_limit]
  exit 1
}
puts [format "VT PASS (SLVT %.2f%% of %d cells, limit %.0f%%)" $share $total $slvt_limit]
