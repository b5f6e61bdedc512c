#!/usr/bin/env bash
# Clock tree check on a damaged copy

set -euo pipefail
cd "$(dirname "$0")/.."
export QT_QPA_PLATFORM=offscreen
: "${FLOW_HOME:=/opt/orfs/flow}"
export FLOW_HOME

# Any placed database serves. The undamaged design may fail as well (before the tree is built one
# unbuffered net drives every flop), so the test rests on the skew that the damage adds and on the
# delayed flop being the latest leaf.
database=${1:-build/qde/10_final.odb}
damaged=build/test_clock_tree
mkdir -p "$damaged"
[ -f "$database" ] || { echo "FAIL: missing $database"; exit 1; }

# Put sixteen buffers in series ahead of one core flop's clock pin
echo "Damaging a copy of $database: a core flop clocked through sixteen added buffers"
cat >"$damaged/damage.tcl" <<TCL
source flow/common.tcl
read_db $database
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach instance [\$block getInsts] {
  if {[string match SDFH* [[\$instance getMaster] getName]] && [regexp {^[A-Za-z0-9_.]+$} [\$instance getName]] && [clock_domain \$instance] eq "core"} {
    set victim \$instance
    break
  }
}
set pin [\$victim findITerm CLK]
set net [\$pin getNet]
\$pin disconnect
set box [\$victim getBBox]
for {set step 0} {\$step < 16} {incr step} {
  set cell [odb::dbInst_create \$block \$buffer "damage_clock_buffer_\$step"]
  \$cell setLocation [\$box xMin] [\$box yMin]
  \$cell setPlacementStatus PLACED
  [\$cell findITerm VDD] connect [\$block findNet VDD]
  [\$cell findITerm VSS] connect [\$block findNet VSS]
  [\$cell findITerm A] connect \$net
  set net [odb::dbNet_create \$block "damage_clock_net_\$step"]
  [\$cell findITerm Y] connect \$net
}
\$pin connect \$net
puts "Delayed the clock of [\$victim getName]"
write_db $damaged/damaged.odb
TCL
if ! QDE_BUILD=$damaged openroad -no_init -exit -threads 1 "$damaged/damage.tcl" >"$damaged/damage.log" 2>&1; then
  tail -5 "$damaged/damage.log"
  echo "FAIL: could not damage the copy"
  exit 1
fi
victim=$(sed -n 's/^Delayed the clock of //p' "$damaged/damage.log")
echo "Delayed the clock of $victim"

# Run the check at SS in func mode on the original and on the damaged copy
skew_of() {
  awk '$1 == "core_clk" && NF == 9 { print $6 }' "$1"
}
echo "Checking the original"
QDE_DATABASE=$database QDE_MODE=func QDE_CORNER=SS \
  openroad -no_init -exit -threads 2 scripts/clock_tree.tcl >"$damaged/original.log" 2>&1 || true
sed -n '/^clock /,/^link_clk/p' "$damaged/original.log"
echo "Checking the damaged copy"
status=0
QDE_DATABASE=$damaged/damaged.odb QDE_MODE=func QDE_CORNER=SS \
  openroad -no_init -exit -threads 2 scripts/clock_tree.tcl >"$damaged/check.log" 2>&1 || status=$?
sed -n '/^clock /,$p' "$damaged/check.log"

# Require a core failure, the delayed flop as the latest leaf and at least 150 ps more skew
original=$(skew_of "$damaged/original.log")
changed=$(skew_of "$damaged/check.log")
echo "Core skew ${original:-none} ps before the damage, ${changed:-none} ps after"
if [ "$status" -eq 0 ] || ! grep -q '^CLOCK TREE FAIL' "$damaged/check.log" ||
  ! grep -q "^core_clk .* FAIL$" "$damaged/check.log" || ! grep -qF "latest leaf   $victim/CLK" "$damaged/check.log" ||
  [ -z "$original" ] || [ -z "$changed" ] || ! awk -v a="$original" -v b="$changed" 'BEGIN { exit !(b >= a + 150) }'; then
  echo "FAIL: the clock tree check did not see a sixteen-buffer branch in the core tree (exit $status)"
  exit 1
fi
echo "PASS: the clock tree check failed on the damaged design, as it must"
