#!/usr/bin/env bash
# The worst-path excerpt on small hand-written reports: it must pick the least slack, and fail
# on a path without a slack line and on a missing report

set -uo pipefail
cd "$(dirname "$0")/.."
folder=build/test_worst_paths
rm -rf "$folder"
for mode in func shift capture; do
  mkdir -p "$folder/good/$mode/SS" "$folder/good/$mode/FF"
  cp tests/cases/worst_paths/setup.rpt "$folder/good/$mode/SS/"
  cp tests/cases/worst_paths/hold.rpt "$folder/good/$mode/FF/"
done

status=0
python3 scripts/worst_paths.py "$folder/good" --label "a test" --out "$folder/good.txt" >"$folder/good.log" 2>&1 || status=$?
if [ "$status" -ne 0 ] || ! grep -q "^func     SS setup worst slack    -20.0 ps" "$folder/good.log" ||
  ! grep -q "^capture  FF hold  worst slack     10.0 ps" "$folder/good.log"; then
  echo "FAIL: the excerpt did not report the least slacks of good reports (exit $status)"
  cat "$folder/good.log"
  exit 1
fi

# A path whose slack line is gone
cp -r "$folder/good" "$folder/no_slack"
sed -i '/-0.0200   slack/d' "$folder/no_slack/shift/SS/setup.rpt"
status=0
python3 scripts/worst_paths.py "$folder/no_slack" --label "a test" --out "$folder/no_slack.txt" >"$folder/no_slack.log" 2>&1 || status=$?
if [ "$status" -eq 0 ] || ! grep -q "without a slack line" "$folder/no_slack.log"; then
  echo "FAIL: the excerpt passed a report with a path that has no slack line"
  exit 1
fi

# A missing report
cp -r "$folder/good" "$folder/missing"
rm "$folder/missing/capture/FF/hold.rpt"
status=0
python3 scripts/worst_paths.py "$folder/missing" --label "a test" --out "$folder/missing.txt" >"$folder/missing.log" 2>&1 || status=$?
if [ "$status" -eq 0 ]; then
  echo "FAIL: the excerpt passed a run without the capture hold report"
  exit 1
fi
echo "PASS: the worst-path excerpt picks the least slack and fails on damaged or missing reports"
