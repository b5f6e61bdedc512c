#!/usr/bin/env bash
# Threshold flavour check on a damaged copy

set -euo pipefail
cd "$(dirname "$0")/.."
export QT_QPA_PLATFORM=offscreen
database=${1:-build/qde/10_final.odb}
damaged=build/test_check_vt
mkdir -p "$damaged"
[ -f "$database" ] || { echo "FAIL: missing $database"; exit 1; }

# Swap RVT logic cells of a copy for their SLVT twins until SLVT is 29% of the cells
echo "Damaging a copy of $database: SLVT raised to 29% of the logic cells"
cat >"$damaged/damage.tcl" <<TCL
read_db $database
set logic {}
set slvt 0
foreach instance [[ord::get_db_block] getInsts] {
  set name [[\$instance getMaster] getName]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} \$name] || ![regexp {_ASAP7_75t_(SL|L|R)\$} \$name -> flavour]} continue
  lappend logic \$instance
  if {\$flavour eq "SL"} {
    incr slvt
  }
}
set wanted [expr {int(0.29 * [llength \$logic]) + 1}]
set swapped 0
foreach instance \$logic {
  if {\$slvt >= \$wanted} break
  if {![regsub {_ASAP7_75t_R\$} [[\$instance getMaster] getName] {_ASAP7_75t_SL} twin]} continue
  set master [[ord::get_db] findMaster \$twin]
  if {\$master ne "NULL" && [\$instance swapMaster \$master]} {
    incr swapped
    incr slvt
  }
}
puts "Swapped \$swapped cells, SLVT now \$slvt of [llength \$logic]"
write_db $damaged/damaged.odb
TCL
if ! openroad -no_init -exit -threads 1 "$damaged/damage.tcl" >"$damaged/damage.log" 2>&1; then
  tail -5 "$damaged/damage.log"
  echo "FAIL: could not damage the copy"
  exit 1
fi
grep '^Swapped' "$damaged/damage.log"

# Run the check on the damaged copy, which must fail on the SLVT share
echo "Checking the damaged copy"
status=0
QDE_DATABASE=$damaged/damaged.odb openroad -no_init -exit -threads 1 scripts/check_vt.tcl >"$damaged/check.log" 2>&1 || status=$?
sed -n '/^flavour/,$p' "$damaged/check.log"
if [ "$status" -eq 0 ] || ! grep -q '^VT FAIL (SLVT' "$damaged/check.log"; then
  echo "FAIL: the threshold flavour check passed a design over its SLVT share (exit $status)"
  exit 1
fi
echo "PASS: the threshold flavour check failed on the damaged design, as it must"
