#!/usr/bin/env bash
# Protocol model checks

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work="$root/build/spec/model"
limit_seconds=300
threads=${MODEL_THREADS:-4}
mkdir -p "$work"

for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found (apt-get install -y rumur)"
    exit 1
  fi
done

# Build one variant of a model and run it; expect "pass" or an error text
check() {
  local name=$1
  local source=$2
  local expect=$3
  local edit=$4
  local log="$work/$name.log"

  echo "model $name: building"
  sed -e "$edit" "$root/model/$source" > "$work/$name.m"
  rumur --threads "$threads" --output "$work/$name.c" "$work/$name.m" > "$work/$name.rumur.log" 2>&1
  gcc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread

  echo "model $name: checking"
  local status=0
  local start=$SECONDS
  timeout "$limit_seconds" "$work/$name" > "$log" 2>&1 || status=$?
  local elapsed=$((SECONDS - start))
  local states
  states=$(grep -E "^\s*[0-9]+ states," "$log" | sed -e 's/^\s*//' || true)

  if [ "$status" -eq 124 ]; then
    echo "FAIL: model $name ran past $limit_seconds s"
    exit 1
  fi
  if [ "$expect" = pass ]; then
    if [ "$status" -ne 0 ] || ! grep -q "No error found" "$log"; then
      echo "FAIL: model $name found an error (see $log)"
      grep -A2 "error trace for the error" "$log" || true
      exit 1
    fi
    echo "model $name: pass, $states ${elapsed}s"
  else
    if [ "$status" -eq 0 ] || ! grep -q "$expect" "$log"; then
      echo "FAIL: variant $name did not fail with \"$expect\" (see $log)"
      exit 1
    fi
    echo "model $name: fails as it must (\"$expect\"), $states ${elapsed}s"
  fi
}

# Models as written
check messages messages.m pass ""
check messages_outbound messages.m pass "s/^  SECOND_INBOUND: true;/  SECOND_INBOUND: false;/"
check rmw rmw.m pass ""
check refill refill.m pass ""

# Broken variants, each of which the checks must catch
check rmw_no_forward rmw.m "lost cursor update" "s/^  FORWARD: true;/  FORWARD: false;/"
check rmw_no_take_check rmw.m "fetch passes producer" "s/^  TAKE_CHECK: true;/  TAKE_CHECK: false;/"
check messages_no_snapshot messages.m "descriptor that was not posted" "s/^  SNAPSHOT: true;/  SNAPSHOT: false;/"
check messages_no_round messages.m "deadlock" "s/^  quiet()$/  false \& quiet()/"
check refill_no_row_check refill.m "row written while it holds an entry not yet taken" "s/^  ROW_CHECK: true;/  ROW_CHECK: false;/"
check refill_no_snapshot refill.m "rows hold entries of the window" "s/^  SNAPSHOT: true;/  SNAPSHOT: false;/"
check refill_no_poll refill.m "deadlock" "s/^  !trigger \& !read.busy/  false \& !trigger \& !read.busy/"
check refill_stop_at_once refill.m "a failed read stops the queue only at its first entry" "s/^          stop_due := true;/          enabled := false;/"

echo "MODELS PASS"
