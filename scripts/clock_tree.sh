#!/usr/bin/env bash
# Clock tree check in every mode and corner

set -uo pipefail
cd "$(dirname "$0")/.."
export QT_QPA_PLATFORM=offscreen
: "${FLOW_HOME:=/opt/orfs/flow}"
export FLOW_HOME

if [ $# -gt 2 ] || [ "${1:-}" = "-h" ] || [ "${1:-}" = "--help" ]; then
  cat <<'EOF'
Usage: scripts/clock_tree.sh [DATABASE [SPEF]]

Reports the insertion delay and skew of core_clk and link_clk in the func and capture
modes at SS and at FF, one corner per OpenROAD session, and fails above 350 ps of
insertion or 80 ps of skew. DATABASE defaults to build/qde/10_final.odb and must hold
a clock tree; without SPEF the wires are estimated from placement.
Output folder: QDE_CLOCK_OUT, default build/clock_tree.
EOF
  exit 2
fi

database=${1:-build/qde/10_final.odb}
spef=${2:-}
out=${QDE_CLOCK_OUT:-build/clock_tree}
mkdir -p "$out"
passed=0
failed=0

command -v openroad >/dev/null || { echo "CLOCK TREE FAIL (openroad not found)"; exit 1; }
[ -f "$database" ] || { echo "CLOCK TREE FAIL (missing $database)"; exit 1; }

# Run one session for each mode and corner
for mode in func capture; do
  for corner in SS FF; do
    log=$out/${mode}_$corner.log
    echo "=== mode $mode, corner $corner"
    QDE_DATABASE=$database QDE_MODE=$mode QDE_CORNER=$corner QDE_SPEF=$spef \
      openroad -no_init -exit -threads 2 scripts/clock_tree.tcl >"$log" 2>&1
    status=$?
    sed -n '/^clock /,$p' "$log" | grep -v '^CLOCK TREE'
    if [ $status -eq 0 ] && grep -q '^CLOCK TREE PASS' "$log"; then
      passed=$((passed + 1))
      grep '^CLOCK TREE' "$log"
    else
      failed=$((failed + 1))
      grep -E '^CLOCK TREE|^\[ERROR' "$log" || echo "no verdict (exit $status), see $log"
    fi
  done
done

echo "Clock tree: $passed passed, $failed failed"
if [ $failed -ne 0 ]; then
  echo "CLOCK TREE FAIL"
  exit 1
fi
echo "CLOCK TREE PASS"
