#!/usr/bin/env bash
# Scan shift simulation on a damaged netlist

set -euo pipefail
cd "$(dirname "$0")/.."
netlist=${1:-build/qde/10_final.v}
damaged=build/test_scan_shift
mkdir -p "$damaged"
[ -f "$netlist" ] || { echo "FAIL: missing $netlist"; exit 1; }

# Tie the scan enable of the 500th scan flop low, which leaves the chain's wiring as it was
echo "Damaging a copy of $netlist: one scan flop's SE tied low"
perl -0777 -pe '
  my $count = 0;
  s{(SDFHx\d_ASAP7_75t_\w+\s+(\S+)\s*\((?:[^;]*?))\.SE\(([^()]*)\)}{
    $count++;
    $count == 500 ? do { print STDERR "Tied SE of $2 (was $3)\n"; "$1.SE(1\x27b0)" } : "$1.SE($3)"
  }ge;
' "$netlist" >"$damaged/damaged.v" 2>"$damaged/damage.log"
cat "$damaged/damage.log"
if ! grep -q '^Tied SE of' "$damaged/damage.log"; then
  echo "FAIL: could not damage the copy"
  exit 1
fi

# Run the check on the damaged copy, which must fail on exactly one chain
echo "Running the scan shift simulation on the damaged copy"
status=0
bash scripts/scan_shift.sh --out "$damaged/run" "$damaged/damaged.v" >"$damaged/check.log" 2>&1 || status=$?
grep -E '^\||^SCAN' "$damaged/check.log" || tail -5 "$damaged/check.log"
if [ "$status" -eq 0 ] || ! grep -q '^SCAN FAIL: 1 of 16 chains' "$damaged/check.log"; then
  echo "FAIL: the scan shift simulation did not fail on exactly the damaged chain (exit $status)"
  exit 1
fi
echo "PASS: the scan shift simulation failed on the damaged chain, as it must"
