#!/usr/bin/env bash
# The ECO stage's guard on changed copies of a routed database
#
# The guard is the part of flow/eco.tcl that stops the stage on any change that is not a swap
# between threshold flavours. It runs here as written there, on five cases: no change and a
# flavour swap must pass; a drive-strength swap, an added cell and a removed cell must stop it.
# flow/eco_apply.tcl, which applies the listed swaps, then runs on five lists: one flavour swap
# must pass on a routed database and stop on an unrouted one, after the swap, on its routing
# check; a drive-strength swap, an unknown cell, a wrong master before and a line of two fields
# must stop it.

set -euo pipefail
cd "$(dirname "$0")/.."
export QT_QPA_PLATFORM=offscreen
database=${1:-build/qde/09_4_eco.odb}
out=build/test_eco_guard
mkdir -p "$out/reports"
[ -f "$database" ] || { echo "FAIL: missing $database"; exit 1; }

awk '/^# Stop on any change other than a flavour swap/,/^puts "Cells swapped to another flavour/' \
  flow/eco.tcl > "$out/guard.tcl"
if ! grep -q 'FLW 53' "$out/guard.tcl" || ! grep -q '^puts "Cells swapped' "$out/guard.tcl"; then
  echo "FAIL: the guard was not found in flow/eco.tcl"
  exit 1
fi

cat > "$out/test.tcl" <<'TCL'
read_db $::env(GUARD_DATABASE)
set build $::env(GUARD_OUT)
set swaps {}
set block [ord::get_db_block]
set db [ord::get_db]

proc note {} {
  global before block
  set before [dict create]
  foreach instance [$block getInsts] {
    dict set before [$instance getName] [[$instance getMaster] getName]
  }
}

# Run the guard and return "pass" or the message it stopped with
proc guard {} {
  if {[catch {uplevel #0 {source $build/guard.tcl}} message]} {
    return "stop: $message"
  }
  return pass
}

# A logic cell with a twin of another flavour, and one with a twin of another drive
proc twin {from to} {
  global block db
  foreach instance [$block getInsts] {
    set name [[$instance getMaster] getName]
    if {[regsub $from $name $to other] && [set master [$db findMaster $other]] ne "NULL"} {
      return [list $instance [$instance getMaster] $master]
    }
  }
  error "no cell matches $from"
}

# The guard runs at the top level and sets its own variables there, so these carry a prefix
set results {}
note
lappend results unchanged pass [guard]

lassign [twin {_ASAP7_75t_L$} {_ASAP7_75t_R}] case_cell case_old case_new
set picks [open $build/picks.txt w]
puts $picks "flavour [$case_cell getName] [$case_old getName] [$case_new getName]"
note
$case_cell swapMaster $case_new
lappend results flavour pass [guard]
$case_cell swapMaster $case_old

lassign [twin {^BUFx2_} {BUFx3_}] case_cell case_old case_new
puts $picks "drive [$case_cell getName] [$case_old getName] [$case_new getName]"
close $picks
note
$case_cell swapMaster $case_new
lappend results drive stop [guard]
$case_cell swapMaster $case_old

note
set case_extra [odb::dbInst_create $block $case_old eco_guard_extra]
lappend results added stop [guard]
odb::dbInst_destroy $case_extra

note
odb::dbInst_destroy $case_cell
lappend results removed stop [guard]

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
GUARD_DATABASE=$database GUARD_OUT=$out openroad -no_init -exit -threads 1 "$out/test.tcl" \
  > "$out/test.log" 2>&1 || status=$?
grep '^CASE' "$out/test.log" || true
if [ "$status" -ne 0 ] || ! grep -q '^GUARD CASES FAILED 0$' "$out/test.log"; then
  tail -5 "$out/test.log"
  echo "FAIL: the ECO guard did not answer every case as it must (exit $status)"
  exit 1
fi
echo "PASS: the ECO guard passed the flavour swap and stopped on the other changes"

# The swaps' application, on lists written from the picked cells
read -r _ flavour_cell flavour_old flavour_new < <(grep '^flavour ' "$out/picks.txt")
read -r _ drive_cell drive_old drive_new < <(grep '^drive ' "$out/picks.txt")
ln -sf "$(realpath "$database")" "$out/09_3_route.odb"
apply_failed=0
apply() {
  local case=$1 expected=$2 line=$3 status=0
  printf '# Cells whose master the ECO changed\n%s\n' "$line" > "$out/reports/09_4_swaps.txt"
  QDE_BUILD=$out openroad -no_init -exit -threads 1 flow/eco_apply.tcl > "$out/apply_$case.log" 2>&1 || status=$?
  if [ "$expected" = pass ] && [ "$status" -eq 0 ] && grep -q '^Flavour swaps applied: 1$' "$out/apply_$case.log"; then
    echo "APPLY PASS $case: applied"
  elif [ "$expected" != pass ] && [ "$status" -ne 0 ] && grep -q "$expected" "$out/apply_$case.log"; then
    echo "APPLY PASS $case: stopped with $expected"
  else
    echo "APPLY FAIL $case: expected $expected (exit $status)"
    tail -3 "$out/apply_$case.log"
    apply_failed=$((apply_failed + 1))
  fi
}
echo 'read_db $::env(GUARD_DATABASE); puts "ROUTED [design_is_routed]"' > "$out/routed.tcl"
routed=$(GUARD_DATABASE=$database openroad -no_init -exit -threads 1 "$out/routed.tcl" 2>&1 | sed -n 's/^ROUTED //p')
case "$routed" in
  1) apply flavour pass "$flavour_cell $flavour_old $flavour_new" ;;
  0) apply flavour_unrouted FLW-0051 "$flavour_cell $flavour_old $flavour_new"
     grep -q '^Flavour swaps applied: 1$' "$out/apply_flavour_unrouted.log" \
       || { echo "APPLY FAIL flavour_unrouted: the swap was not applied"; apply_failed=$((apply_failed + 1)); } ;;
  *) echo "FAIL: could not tell whether $database is routed"; exit 1 ;;
esac
apply drive FLW-0053 "$drive_cell $drive_old $drive_new"
apply unknown FLW-0056 "eco_guard_absent $flavour_old $flavour_new"
apply wrong_master FLW-0057 "$flavour_cell $flavour_new $flavour_old"
apply two_fields FLW-0055 "$flavour_cell $flavour_new"
if [ "$apply_failed" -ne 0 ]; then
  echo "FAIL: the swaps' application did not answer every list as it must"
  exit 1
fi
echo "PASS: the swaps' application took the flavour swap and stopped on the other lists"
