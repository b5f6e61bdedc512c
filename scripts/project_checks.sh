#!/usr/bin/env bash
# Project checks on the final database

set -uo pipefail
cd "$(dirname "$0")/.."
export QT_QPA_PLATFORM=offscreen
build=${QDE_BUILD:-build/qde}
out=build/checks
mkdir -p "$out"

# Start every check in the background, each with its own log
declare -A jobs
start() {
  local name=$1
  shift
  echo "Starting $name"
  "$@" > "$out/$name.log" 2>&1 &
  jobs[$name]=$!
}

start floorplan openroad -no_init -exit scripts/check_floorplan.tcl
start slvt env QDE_DATABASE=$build/10_final.odb openroad -no_init -exit scripts/check_vt.tcl
start clock_tree env QDE_CLOCK_OUT=$out/clock_tree scripts/clock_tree.sh $build/10_final.odb $build/10_final.spef
start pulses tests/occ/run.sh --out $out/pulses --database $build/10_final.odb
start four_state_rtl scripts/four_state.sh --out $out/four_state_rtl
start four_state_netlist scripts/four_state.sh --out $out/four_state_netlist --netlist $build/10_final.v
start scan_shift scripts/scan_shift.sh --out $out/scan_shift $build/10_final.v

# Wait for each and report its last line
failed=0
for name in floorplan slvt clock_tree pulses four_state_rtl four_state_netlist scan_shift; do
  if wait "${jobs[$name]}"; then
    echo "PASS  $name: $(tail -n 1 "$out/$name.log")"
  else
    echo "FAIL  $name: $(tail -n 1 "$out/$name.log")"
    failed=$((failed + 1))
  fi
done
echo "$failed of 7 project checks failed"
[ "$failed" -eq 0 ]
