#!/bin/bash
# Bench check of cut inbound entries on faulty RTL
set -uo pipefail
cd "$(dirname "$0")/.."
copy=build/cut_check
fault=tests/cases/cut_check/held_reset.patch
seed=12
message="queue [0-9]+ entry [0-9]+: [0-9]+ bytes written after entry [0-9]+ was cut at [0-9]+ bytes"

# Copy the RTL and apply the fault to the copy
echo "test_cut_check: applying $fault to a copy of rtl/ in $copy"
rm -rf "$copy"
mkdir -p "$copy"
cp -r rtl "$copy/rtl"
patch -s -p1 -d "$copy" < "$fault" || { echo "test_cut_check: FAIL, the fault does not apply"; exit 1; }
ln -s "$PWD/tb" "$copy/tb"
ln -s "$PWD/models" "$copy/models"

# Build the bench on the copy and run the link reset
# The held word that the fault rewrites is present at the flush at this seed, the first of 1 to 40 that has it.
unset QDE_TB_FOLDER
PLUSARGS="+seed=$seed" "$copy/tb/run.sh" reset_link
status=$?
log=$copy/build/tb/reset_link.log
[ -f "$log" ] || { echo "test_cut_check: FAIL, no log of the run"; exit 1; }

# Require a failed run whose first error is the cut-entry check
first=$(grep -m1 "ERROR:" "$log")
echo "test_cut_check: errors of the faulty run"
grep "ERROR:" "$log" | head -5 | sed 's/^/  /'
if [ "$status" -eq 0 ]; then
  echo "test_cut_check: FAIL, reset_link passed on the faulty RTL at seed $seed"
  exit 1
fi
if ! grep -qE "ERROR: $message\$" <<< "$first"; then
  echo "test_cut_check: FAIL, the first error is not the cut-entry check"
  exit 1
fi
echo "test_cut_check: PASS, the cut-entry check failed the faulty RTL at seed $seed"
