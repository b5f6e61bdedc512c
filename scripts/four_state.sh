#!/usr/bin/env bash
# Four-state reset simulation

set -uo pipefail
cd "$(dirname "$0")/.."
: "${FLOW_HOME:=/opt/orfs/flow}"
export FLOW_HOME

usage() {
  cat <<'EOF'
Usage: scripts/four_state.sh [options]

Simulates the top in Icarus with every register unknown, applies every reset and then
each domain's reset alone, and fails if any control output (valids, readies, credits,
sof, eof, err, hreadyout, hresp, scan_out) is X or Z after its domain's reset pin has
first risen, or a bus is unknown while its valid is high.

  --netlist FILE   gate-level netlist of qde in place of the RTL, with the kit's cell models
  --rtl DIR        folder of the RTL sources (default rtl)
  --out DIR        output folder (default build/four_state, or build/four_state_netlist)
  --timeout S      simulation time limit in seconds (default 1800)

Examples:
  scripts/four_state.sh
  scripts/four_state.sh --netlist build/qde/10_final.v
EOF
  exit 2
}

netlist=""
rtl=rtl
out=""
limit=1800
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --rtl) rtl=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    *) usage ;;
  esac
done
if [ -z "$out" ]; then
  out=build/four_state
  [ -n "$netlist" ] && out=build/four_state_netlist
fi

fail() {
  echo "FOUR-STATE FAIL: $1"
  exit 1
}

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
rm -rf "$out"
mkdir -p "$out"

# Gather the design
if [ -z "$netlist" ]; then
  [ -f "$rtl/qde.sv" ] || fail "no $rtl/qde.sv"
  echo "Design: RTL in $rtl"
  mkdir -p "$out/rtl"
  cp "$rtl"/*.sv "$out/rtl/"

  # Cast the one enum choice that Icarus rejects. The value is unchanged.
  if grep -q 'state <= request_issue ? STATE_WAIT : STATE_ISSUE;' "$out/rtl/qde_regs.sv"; then
    sed -i "s/state <= request_issue ? STATE_WAIT : STATE_ISSUE;/state <= state_t'(request_issue ? STATE_WAIT : STATE_ISSUE);/" \
      "$out/rtl/qde_regs.sv"
    echo "Cast the enum choice in qde_regs.sv for Icarus"
  fi
  # Icarus rejects automatic variables with an initializer in a loop body. Each run of such
  # lines becomes the same declarations, static, followed by one blocking assignment for each
  # in the same order at the same place, so every variable is still set afresh on every pass of
  # the loop before it is read.
  for file in "$out"/rtl/*.sv; do
    grep -q '^\s*automatic logic\b.*=' "$file" || continue
    awk '
      function flush() {
        for (i = 1; i <= n; i++) print declarations[i]
        for (i = 1; i <= n; i++) print assignments[i]
        n = 0
      }
      match($0, /^[ \t]*automatic logic([ \t]*\[[^]]*\])?[ \t]+[A-Za-z_][A-Za-z0-9_]*[ \t]*=[ \t]*/) {
        line = $0
        sub(/^[ \t]*automatic /, "", line)
        indent = $0
        sub(/[^ \t].*$/, "", indent)
        split(line, halves, "=")
        head = halves[1]
        value = substr(line, length(head) + 2)
        sub(/^[ \t]+/, "", value)
        sub(/[ \t]+$/, "", head)
        name = head
        sub(/^.*[ \t\]]/, "", name)
        n++
        declarations[n] = indent head ";"
        assignments[n] = indent name " = " value
        next
      }
      { flush(); print }
      END { flush() }
    ' "$file" > "$file.icarus" || fail "rewriting automatic variables in $file"
    mv "$file.icarus" "$file"
    echo "Made the initialized automatic variables of $(basename "$file") static for Icarus"
  done
  design=("$out/rtl/qde_pkg.sv")
  for file in "$out"/rtl/*.sv; do
    [ "$file" = "$out/rtl/qde_pkg.sv" ] || design+=("$file")
  done
  top_source=$out/rtl/qde.sv
  outputs=$(sed -n 's/^\s*output\s\+logic\s*\(\[[^]]*\]\)\?\s*\(\w\+\).*/\2/p' "$top_source")
else
  [ -f "$netlist" ] || fail "no netlist $netlist"
  echo "Design: netlist $netlist"
  design=("$netlist")
  outputs=$(awk '/^module qde[ (]/ {inside = 1} inside && /^endmodule/ {exit} inside' "$netlist" |
    sed -n 's/^\s*output\s*\(\[[^]]*\]\)\?\s*\(\w\+\)\s*;.*/\2/p')
fi

# Check that the bench watches every output of the top
[ -n "$outputs" ] || fail "found no outputs of qde"
count=0
for port in $outputs; do
  count=$((count + 1))
  grep -q "note_unknown(\"$port\"" scripts/four_state_tb.sv || fail "the bench does not check output $port"
done
echo "Bench checks all $count outputs of qde"

# Build the cell models
bash scripts/cell_models.sh "$out/work" || fail "cell models"
cells=("$out"/work/asap7_cells_{R,L,SL}.v)

# Compile
echo "Compiling with Icarus"
start=$SECONDS
iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb \
  scripts/four_state_tb.sv "${design[@]}" models/*.v "${cells[@]}" >"$out/compile.log" 2>&1
status=$?
grep -v -e 'sorry: constant selects' -e 'sorry: ifnone' -e 'cannot be synthesized' "$out/compile.log" | head -20
[ $status -eq 0 ] || fail "compile, see $out/compile.log"
echo "Compiled in $((SECONDS - start)) s"

# Simulate
echo "Simulating"
start=$SECONDS
timeout "$limit" stdbuf -oL vvp -n "$out/four_state.vvp" 2>&1 | tee "$out/four_state.log"
status=${PIPESTATUS[0]}
echo "Simulated in $((SECONDS - start)) s"
[ $status -eq 124 ] && fail "time-out after $limit s"
[ $status -eq 0 ] || fail "simulator exit $status"
grep -q '^FOUR-STATE FAIL' "$out/four_state.log" && exit 1
grep -q '^FOUR-STATE PASS' "$out/four_state.log" || fail "no verdict in $out/four_state.log"
exit 0
