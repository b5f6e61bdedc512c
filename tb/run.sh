#!/bin/bash
# Build the top-level testbench and run some of its runs
set -euo pipefail
cd "$(dirname "$0")/.."

folder=${QDE_TB_FOLDER:-build/tb}
mkdir -p "$folder"
# Take the named runs, or all of them, and PLUSARGS (for example +seed=7) for every run
# The sign-off runs at most twelve, so it leaves out workload_first_beat, which repeats the workload with the
# latency counted to the first beat, and the rate runs size325, queues9_12 and queues18.
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload workload_first_beat aligned offset31 size325 queues9_12 queues18 transit random small ecc collide
        reset_core reset_link reset_fab registers)
fi

# QDE_TB_EXTRA names further bench files, such as the diagnostic monitors in tb/diag/, which read the engine's
# internal signals and so stay out of the sign-off's file list
extra=(${QDE_TB_EXTRA:-})

# Behavioural models of the two kit cells inside the clock controllers; the sign-off
# command supplies its own from the Liberty files.
cat > "$folder/cells.v" <<'EOF'
`timescale 1ns / 1ps
module ICGx4_ASAP7_75t_SL (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(*) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
module OR2x6_ASAP7_75t_SL (output Y, input A, input B);
  assign Y = A | B;
endmodule
EOF

echo "run.sh: building the bench in $folder/obj"
start=$(date +%s)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  --timescale 1ns/1ps --x-initial unique --x-assign unique -j 3 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module qde_tb --Mdir "$folder/obj" -o bench \
  rtl/qde_pkg.sv rtl/qde.sv rtl/qde_[!p]*.sv rtl/qde_p[!k]*.sv "$folder/cells.v" models/*.v tb/*.sv "${extra[@]}" \
  > "$folder/build.log" 2>&1 || { grep -m5 "%Error" "$folder/build.log"; echo "run.sh: build failed, see $folder/build.log"; exit 1; }
echo "run.sh: built in $(( $(date +%s) - start )) s"

# Run each, showing progress and figures
failed=0
all_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  echo "run.sh: $run"
  start=$(date +%s.%N)
  "$folder/obj/bench" "+test=$run" ${PLUSARGS:-} +period_ns=1.0 > "$folder/$run.log" 2>&1 || true
  awk '/^FIGURE/ || (/^\[/ && shown++ < 40) { print "  " $0 }' "$folder/$run.log"
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$folder/$run.log" | tail -1)

  # Count an error or failed assertion as a failure, as the sign-off does
  if grep -qE "^%Error|Assertion failed|BENCH FAIL" "$folder/$run.log"; then
    verdict="BENCH FAIL"
  fi
  printf "run.sh: %s %s in %.1f s\n" "$run" "${verdict:-no verdict}" "$(echo "$(date +%s.%N) - $start" | bc)"
  [ "$verdict" = "BENCH PASS" ] || failed=$((failed + 1))
done
printf "run.sh: %d passed, %d failed, runs took %.1f s\n" "$(( ${#runs[@]} - failed ))" "$failed" \
  "$(echo "$(date +%s.%N) - $all_start" | bc)"
[ "$failed" -eq 0 ]
