#!/usr/bin/env bash
# Pulse simulation on a damaged netlist

set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
design=${1:-build/qde/10_final.odb}
damaged=build/test_occ_netlist
mkdir -p "$damaged"
[ -f "$design" ] || { echo "FAIL: missing $design"; exit 1; }

# Take the netlist, written from the database if one is given
netlist=$design
if [[ $design == *.odb ]]; then
  echo "Writing the netlist of $design"
  printf 'read_db %s\nwrite_verilog %s\n' "$design" "$damaged/qde.v" >"$damaged/write_netlist.tcl"
  QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads 1 "$damaged/write_netlist.tcl" >"$damaged/write_netlist.log" 2>&1
  netlist=$damaged/qde.v
fi

# Tie the core PLL gate's test enable to scan_en, the fault of finding DR-10 in the design review
echo "Damaging a copy of $netlist: the core PLL gate's SE on scan_en"
perl -0777 -pe '
  s{(\\u_occ_core\.u_pll_gate\.u_cell\s*\([^;]*?)\.SE\(([^()]*)\)}{print STDERR "Moved SE from $2 to scan_en\n"; "$1.SE(scan_en)"}e;
' "$netlist" >"$damaged/damaged.v" 2>"$damaged/damage.log"
cat "$damaged/damage.log"
if ! grep -q '^Moved SE' "$damaged/damage.log"; then
  echo "FAIL: could not damage the copy"
  exit 1
fi

# Run the pulse simulation, which must fail on the core controller
echo "Running the pulse simulation on the damaged copy"
status=0
tests/occ/run.sh --netlist "$damaged/damaged.v" --top qde --out "$damaged/run" >"$damaged/check.log" 2>&1 || status=$?
grep -E '^\| (controller|core  |link  |fabric) ' "$damaged/check.log" | tail -4 || true
grep -E '^PULSE' "$damaged/check.log" || true
if [ "$status" -eq 0 ] || ! grep -q '^PULSE FAIL' "$damaged/check.log" || ! grep -q '^| core .* FAIL |' "$damaged/check.log"; then
  echo "FAIL: the pulse simulation passed a core controller whose PLL gate opens on scan_en (exit $status)"
  exit 1
fi
echo "PASS: the pulse simulation failed on the damaged controller, as it must"
