#!/usr/bin/env bash
# Four-state simulation on a damaged RTL copy

set -euo pipefail
cd "$(dirname "$0")/.."
folder=build/test_four_state
rm -rf "$folder"
mkdir -p "$folder/rtl"

# Drop the reset of the link receive credit count, so that lnk_rx_credit stays unknown
echo "Damaging a copy of rtl/: no reset of the receive credit count in qde_link_rx.sv"
cp rtl/*.sv "$folder/rtl/"
sed -i "/^\s*granted <= 8'd0;/d" "$folder/rtl/qde_link_rx.sv"
if cmp -s rtl/qde_link_rx.sv "$folder/rtl/qde_link_rx.sv"; then
  echo "FAIL: could not damage the copy"
  exit 1
fi

# Run the check, which must fail and name the credit output
echo "Running the four-state simulation on the damaged copy"
status=0
bash scripts/four_state.sh --rtl "$folder/rtl" --out "$folder/run" >"$folder/check.log" 2>&1 || status=$?
grep -E "unknown|FOUR-STATE" "$folder/check.log" || true
if [ "$status" -eq 0 ] || ! grep -q "^FOUR-STATE FAIL" "$folder/check.log" ||
  ! grep -q "lnk_rx_credit .*unknown in" "$folder/check.log"; then
  echo "FAIL: the four-state simulation passed a design whose lnk_rx_credit is unknown (exit $status)"
  exit 1
fi
echo "PASS: the four-state simulation failed on the damaged design, as it must"
