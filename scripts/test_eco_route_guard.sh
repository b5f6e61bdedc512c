#!/usr/bin/env bash
# ECO route guard test
#
# The split reader and the legalization guard of flow/eco_route.tcl run here as written there.
# The reader must move the listed loads to a copy of their driver, and stop on an absent net, a
# load of another net, a second copy under one name and lines it cannot read. The guard must
# pass when only new cells move, and stop when an old cell has changed.

set -euo pipefail
cd "$(dirname "$0")/.."
export QT_QPA_PLATFORM=offscreen
database=${1:-build/qde/08_place.odb}
out=build/test_eco_route_guard
rm -rf "$out"
mkdir -p "$out/reports"
[ -f "$database" ] || { echo "FAIL: missing $database"; exit 1; }

awk '/^# 1. Clock leaf splits/,/^puts "Clock leaf copies/' flow/eco_route.tcl > "$out/split.tcl"
awk '/^# 3. Legalize the new cells/,/^puts "Cells added/' flow/eco_route.tcl > "$out/legal.tcl"
for part in split legal; do
  if [ "$(wc -l < "$out/$part.tcl")" -lt 10 ] || ! grep -q '^puts' "$out/$part.tcl"; then
    echo "FAIL: the $part part was not found in flow/eco_route.tcl"
    exit 1
  fi
done

cat > "$out/test.tcl" <<'TCL'
source flow/common.tcl
read_db $::env(GUARD_DATABASE)
set build $::env(GUARD_OUT)
set block [ord::get_db_block]
set db [ord::get_db]

proc note {} {
  global before block
  set before [dict create]
  foreach instance [$block getInsts] {
    dict set before [$instance getName] [list [[$instance getMaster] getName] {*}[$instance getLocation]]
  }
}

# Run a part at the top level and return "pass" or the message it stopped with
proc run {part} {
  if {[catch {uplevel #0 [list source $::build/$part.tcl]} message]} {
    return "stop: $message"
  }
  return pass
}

proc write_list {lines} {
  set file [open $::build/reports/09_5_clock_split.txt w]
  puts $file "# test list"
  foreach line $lines {
    puts $file $line
  }
  close $file
}

# A net driven by a buffer on input A, with at least four loads on plain names
set case_net ""
foreach case_n [$block getNets] {
  set case_driver [$case_n getFirstOutput]
  if {$case_driver eq "NULL" || ![regexp {^BUFx[0-9]+f?_ASAP7_75t_} [[[$case_driver getInst] getMaster] getName]]} continue
  if {[[$case_driver getInst] findITerm A] eq "NULL" || [[[$case_driver getInst] findITerm A] getNet] eq "NULL"} continue
  set case_loads {}
  foreach case_iterm [$case_n getITerms] {
    if {$case_iterm ne $case_driver && [regexp {^[A-Za-z0-9_.]+$} [[$case_iterm getInst] getName]]} {
      lappend case_loads $case_iterm
    }
  }
  if {[llength $case_loads] >= 4 && [regexp {^[A-Za-z0-9_.]+$} [$case_n getName]]} {
    set case_net $case_n
    break
  }
}
if {$case_net eq ""} {
  error "no buffered net with four loads"
}
set case_stranger ""
foreach case_n [$block getNets] {
  if {$case_n eq $case_net} continue
  foreach case_iterm [$case_n getITerms] {
    if {[$case_iterm isInputSignal] && [regexp {^[A-Za-z0-9_.]+$} [[$case_iterm getInst] getName]]} {
      set case_stranger $case_iterm
      break
    }
  }
  if {$case_stranger ne ""} break
}
set case_box [[[$case_net getFirstOutput] getInst] getBBox]
set case_x [expr {[$case_box xMin] + 2000}]
set case_y [$case_box yMin]
proc load_line {iterm} {
  return "load [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
}

set results {}
note
write_list [list "net [$case_net getName] 70.0 2" "group $case_x $case_y" [load_line [lindex $case_loads 0]] [load_line [lindex $case_loads 1]]]
set case_got [run split]
set case_moved [[lindex $case_loads 0] getNet]
if {$case_got eq "pass" && $case_moved ne "NULL" && [$case_moved getName] eq "[$case_net getName]_split1"
    && [[lindex $case_loads 2] getNet] eq $case_net} {
  lappend results split pass pass
} else {
  lappend results split pass "$case_got, first load on [expr {$case_moved eq "NULL" ? "no net" : [$case_moved getName]}]"
}
lappend results legal_new pass [run legal]

# An old cell that changes its master, here to another flavour of the same footprint
note
set case_victim ""
foreach case_inst [$block getInsts] {
  set case_old_master [[$case_inst getMaster] getName]
  if {[regsub {_ASAP7_75t_L$} $case_old_master {_ASAP7_75t_R} case_twin_name]
      && [set case_twin [$db findMaster $case_twin_name]] ne "NULL"} {
    set case_victim $case_inst
    break
  }
}
$case_victim swapMaster $case_twin
lappend results legal_changed "stop*FLW-0060" [run legal]

# A second copy under the first one's name
write_list [list "net [$case_net getName] 70.0 2" "group $case_x $case_y" [load_line [lindex $case_loads 2]]]
lappend results copy_exists "stop*FLW-0075" [run split]

# Back to the placed design: the loads on their net, the copy gone, the old master back
$case_victim swapMaster [$db findMaster $case_old_master]
set case_copy_net [$block findNet [$case_net getName]_split1]
foreach case_iterm [$case_copy_net getITerms] {
  if {[$case_iterm isInputSignal]} {
    $case_iterm disconnect
    $case_iterm connect $case_net
  }
}
odb::dbInst_destroy [$block findInst [[[$case_net getFirstOutput] getInst] getName]_split1]
odb::dbNet_destroy $case_copy_net

write_list [list "net qde_guard_absent 70.0 2" "group $case_x $case_y"]
lappend results absent_net "stop*FLW-0073" [run split]

write_list [list "net [$case_net getName] 70.0 2" "group $case_x $case_y" "load [[$case_stranger getInst] getName] [[$case_stranger getMTerm] getName]"]
lappend results foreign_load "stop*FLW-0076" [run split]

write_list [list "net [$case_net getName] 70.0" "group $case_x $case_y"]
lappend results short_line "stop*FLW-0072" [run split]

write_list [list [load_line [lindex $case_loads 2]]]
lappend results load_first "stop*FLW-0072" [run split]

set failed 0
foreach {case expected got} $results {
  if {[string match "$expected*" $got]} {
    puts "CASE PASS $case: $got"
  } else {
    puts "CASE FAIL $case: expected $expected, got $got"
    incr failed
  }
}
puts "GUARD CASES FAILED $failed"
TCL

status=0
GUARD_DATABASE=$database GUARD_OUT=$out QDE_BUILD=$out openroad -no_init -exit -threads 4 "$out/test.tcl" \
  > "$out/test.log" 2>&1 || status=$?
grep '^CASE' "$out/test.log" || true
if [ "$status" -ne 0 ] || ! grep -q '^GUARD CASES FAILED 0$' "$out/test.log"; then
  tail -5 "$out/test.log"
  echo "FAIL: the ECO route's guards did not answer every case as they must (exit $status)"
  exit 1
fi
echo "PASS: the ECO route moved the listed loads, kept old cells in place, and stopped on each bad case"
