#!/usr/bin/env bash
# Unit bench script on failing cases

set -uo pipefail
cd "$(dirname "$0")/../.."
cases=tests/cases/unit_run
out=build/unit_cases
mkdir -p "$out"

# Run the cases, which must fail as a whole
echo "Running the unit bench script on $cases"
tests/unit/run.sh --list "$cases/benches" --out "$out" --timeout 5 > "$out/run.log" 2>&1
status=$?
sed -n '/^unit: results/,$p' "$out/run.log" > "$out/results.log"
cat "$out/results.log"

# Compare each case's verdict
missed=0
while IFS='|' read -r name expected; do
  line=$(grep -F "unit:   $name " "$out/results.log")
  line=${line#"unit:   $name"}
  line=${line#"${line%%[! ]*}"}
  if [[ $line == "$expected"* ]]; then
    echo "$name: $line"
  else
    echo "$name: got '${line:-nothing}', expected '$expected'"
    missed=1
  fi
done <<'EOF'
case_pass_tb|PASS (2 runs
case_fail_tb|FAIL (1 of 1 runs, first seed 1, failure reported)
case_seed_tb|FAIL (1 of 3 runs, first seed 2, failure reported)
case_silent_tb|FAIL (1 of 1 runs, first seed 1, no 'BENCH PASS' line)
case_wrong_line_tb|FAIL (1 of 1 runs, first seed 1, no 'BENCH PASS' line)
case_mixed_tb|FAIL (1 of 1 runs, first seed 1, failure reported)
case_fatal_tb|FAIL (1 of 1 runs, first seed 1, exit status
case_hang_tb|FAIL (1 of 1 runs, first seed 1, time-out after 5 s)
case_broken_tb|FAIL (build)
case_missing_tb|FAIL (missing source)
case_unlisted_tb|FAIL (not listed)
case_plusarg_tb|FAIL (unreadable plusargs)
line 13 of tests/cases/unit_run/benches|FAIL (unreadable)
EOF
if ! grep -qE '^unit: 1 passed, 12 failed' "$out/run.log"; then
  echo "Summary line not as expected: $(tail -1 "$out/run.log")"
  missed=1
fi

if [ "$status" -eq 0 ] || [ "$missed" -ne 0 ]; then
  echo "FAIL: the unit bench script missed a failing case (run.sh exit $status)"
  exit 1
fi
echo "PASS: the unit bench script failed every bad case and passed the good one (run.sh exit $status)"
