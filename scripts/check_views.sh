#!/usr/bin/env bash
# Hand-off view checks

set -uo pipefail
cd "$(dirname "$0")/.."
export QT_QPA_PLATFORM=offscreen
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
views=${QDE_VIEWS:-build/qde/views}
export QDE_VIEWS=$views
sessions=("$@")
[ ${#sessions[@]} -gt 0 ] || sessions=(func_SS func_FF func_TT shift_SS shift_FF capture_SS capture_FF)
python=${PYTHON_EXE:-python3}
failed=0

# Time the ports through each model
for session in "${sessions[@]}"; do
  echo "Checking the timing model of $session"
  if QDE_MODE=${session%_*} QDE_CORNER=${session#*_} openroad -no_init -exit -threads 1 scripts/check_views.tcl \
    > "$views/check/agreement_$session.log" 2>&1; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  sed -n '/^group /,/^VIEWS /p' "$views/check/agreement_$session.log"
  grep -q '^VIEWS ' "$views/check/agreement_$session.log" || tail -5 "$views/check/agreement_$session.log"
  echo "$result  timing model $session"
done

# Show how far the uncalibrated models stand from flat timing, without judging them
for session in "${sessions[@]}"; do
  model=$views/check/qde_$session.model.lib
  [ -f "$model" ] || continue
  echo "Uncalibrated model of $session, for comparison only"
  QDE_MODE=${session%_*} QDE_CORNER=${session#*_} QDE_LIBERTY=$model QDE_LIBERTY_MIN=$model QDE_REPORT=uncalibrated_$session \
    openroad -no_init -exit -threads 1 scripts/check_views.tcl > "$views/check/uncalibrated_$session.log" 2>&1
  sed -n '/^group /,/^VIEWS /p' "$views/check/uncalibrated_$session.log" | grep -v '^not judged:' \
    | sed 's/FAIL$/over the bar/; s/^VIEWS FAIL/not judged/; s/^VIEWS PASS/not judged/'
done

# Compare the GDS with the abstract
echo "Checking the GDS against the abstract"
if "$python" scripts/check_gds_lef.py "$views/qde.gds" "$views/qde.lef" > "$views/check/gds_lef.log" 2>&1; then
  result=PASS
else
  result=FAIL
  failed=$((failed + 1))
fi
cat "$views/check/gds_lef.log"
echo "$result  GDS against the abstract"

echo "$failed of $(( ${#sessions[@]} + 1 )) view checks failed"
[ "$failed" -eq 0 ]
