#!/usr/bin/env bash
# Scan shift simulation through every chain

set -uo pipefail
cd "$(dirname "$0")/.."
export QT_QPA_PLATFORM=offscreen
: "${FLOW_HOME:=/opt/orfs/flow}"
export FLOW_HOME

usage() {
  cat <<'EOF'
Usage: scripts/scan_shift.sh [options] [NETLIST]

Traces the sixteen scan chains of NETLIST (default build/qde/10_final.v) from scan_in to
scan_out, then simulates it in Icarus with the kit's cell models, test_mode and scan_en
high and scan_clk running, and fails unless every chain passes a random pattern at
exactly its traced length, with the traced inversion.

  --out DIR        output folder (default build/scan_shift)
  --seed N         pattern seed (default 1)
  --timeout S      simulation time limit in seconds (default 3600)
EOF
  exit 2
}

out=build/scan_shift
seed=1
limit=3600
netlist=build/qde/10_final.v
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    -*) usage ;;
    *) netlist=$1; shift ;;
  esac
done

fail() {
  echo "SCAN FAIL: $1"
  exit 1
}

for tool in iverilog vvp openroad; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -f "$netlist" ] || fail "missing netlist $netlist"
rm -rf "$out"
mkdir -p "$out"

# Trace the chains in the netlist
echo "Tracing the chains of $netlist"
QDE_DESIGN=$netlist QDE_CHAINS=$out/chains.txt \
  openroad -no_init -exit -threads 1 scripts/scan_chains.tcl >"$out/trace.log" 2>&1
status=$?
grep -E '^(chain|Traced)' "$out/trace.log"
[ $status -eq 0 ] || { tail -5 "$out/trace.log"; fail "trace, see $out/trace.log"; }
[ "$(wc -l <"$out/chains.txt")" -eq 16 ] || fail "traced $(wc -l <"$out/chains.txt") chains, 16 expected"

# Build the cell models
bash scripts/cell_models.sh "$out/work" || fail "cell models"

# Compile
echo "Compiling with Icarus"
start=$SECONDS
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb \
  scripts/scan_shift_tb.sv "$netlist" models/*.v "$out"/work/asap7_cells_{R,L,SL}.v >"$out/compile.log" 2>&1
status=$?
grep -v -e 'sorry: ifnone' "$out/compile.log" | head -20
[ $status -eq 0 ] || fail "compile, see $out/compile.log"
echo "Compiled in $((SECONDS - start)) s"

# Simulate
echo "Simulating"
start=$SECONDS
timeout "$limit" stdbuf -oL vvp -n "$out/scan_shift.vvp" +chains="$out/chains.txt" +seed="$seed" 2>&1 | tee "$out/scan_shift.log"
status=${PIPESTATUS[0]}
echo "Simulated in $((SECONDS - start)) s"
[ $status -eq 124 ] && fail "time-out after $limit s"
[ $status -eq 0 ] || fail "simulator exit $status"
grep -q '^SCAN FAIL' "$out/scan_shift.log" && exit 1
grep -q '^SCAN PASS' "$out/scan_shift.log" || fail "no verdict in $out/scan_shift.log"
exit 0
