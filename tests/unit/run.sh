#!/usr/bin/env bash
# Unit bench runs

set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

usage() {
  cat <<'EOF'
Usage: tests/unit/run.sh [options] [BENCH ...]

  --list FILE      bench list, with each bench's source NAME.sv beside it
                   (default tests/unit/benches)
  --out DIR        output folder (default build/unit)
  --timeout SEC    limit of one run (default 300)
  --jobs N         Verilator threads and compile jobs (default 2)
EOF
  exit 2
}

list=tests/unit/benches
out=build/unit
run_limit=300
jobs=2
names=()
while [ $# -gt 0 ]; do
  case $1 in
    --list) list=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --timeout) run_limit=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    -*) usage ;;
    *) names+=("$1"); shift ;;
  esac
done

now() { echo "${EPOCHREALTIME//[!0-9]/}"; }
seconds() { printf '%d.%d' $(($1 / 1000000)) $(($1 / 100000 % 10)); }

# Stop on a missing tool or list
for tool in verilator timeout grep; do
  if ! command -v "$tool" > /dev/null; then
    echo "unit: $tool not found"
    echo "unit: FAIL, no bench was run"
    exit 1
  fi
done
if [ ! -f "$list" ]; then
  echo "unit: missing $list"
  echo "unit: FAIL, no bench was run"
  exit 1
fi
folder=$(dirname "$list")
mkdir -p "$out"
echo "unit: $(verilator --version) from $(command -v verilator)"

declare -A pass_line seed_list variant_list verdict
order=()
failed=0
passed=0

record() {
  verdict[$1]=$2
  case $2 in
    PASS*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
}

# Read the list
entry='^([A-Za-z0-9_]+)[[:space:]]*\|[[:space:]]*([^|]*[^|[:space:]])[[:space:]]*\|[[:space:]]*([0-9]+([[:space:]]+[0-9]+)*)[[:space:]]*\|[[:space:]]*(.*)$'
plusarg='^\+[A-Za-z_][A-Za-z0-9_]*(=[^[:space:],]*)?$'
number=0
while IFS= read -r line || [ -n "$line" ]; do
  number=$((number + 1))
  [[ $line =~ ^[[:space:]]*(#.*)?$ ]] && continue
  if [[ ! $line =~ $entry ]]; then
    echo "unit: cannot read line $number of $list: $line"
    record "line $number of $list" "FAIL (unreadable)"
    continue
  fi
  name=${BASH_REMATCH[1]}
  if [ -n "${pass_line[$name]:-}" ]; then
    echo "unit: $name is listed twice in $list"
    record "line $number of $list" "FAIL (listed twice)"
    continue
  fi
  pass_line[$name]=${BASH_REMATCH[2]}
  seed_list[$name]=${BASH_REMATCH[3]}
  variants=${BASH_REMATCH[5]}
  variant_list[$name]=""
  unreadable=""
  if [[ $variants =~ [^[:space:]] ]]; then
    IFS=',' read -ra sets <<< "$variants"
    for set in "${sets[@]}"; do
      read -ra words <<< "$set"
      [ ${#words[@]} -gt 0 ] || unreadable=yes
      for word in "${words[@]}"; do
        [[ $word =~ $plusarg && ! $word =~ ^\+(verilator\+|seed=) ]] || unreadable=yes
      done
      variant_list[$name]+="${words[*]},"
    done
  else
    variant_list[$name]=","
  fi
  if [ -n "$unreadable" ]; then
    echo "unit: cannot read the plusargs of $name on line $number of $list"
    unset "pass_line[$name]"
    record "$name" "FAIL (unreadable plusargs)"
    continue
  fi
  order+=("$name")
done < "$list"

# Take the named benches, or every listed one and any unlisted source
selected=()
if [ ${#names[@]} -gt 0 ]; then
  for name in "${names[@]}"; do
    if [[ " ${selected[*]} " == *" $name "* || -n ${verdict[$name]:-} ]]; then
      continue
    elif [ -n "${pass_line[$name]:-}" ]; then
      selected+=("$name")
    else
      echo "unit: $name is not in $list"
      record "$name" "FAIL (not listed)"
    fi
  done
else
  selected=("${order[@]}")
  for source in "$folder"/*_tb.sv; do
    [ -e "$source" ] || continue
    name=$(basename "$source" .sv)
    if [ -z "${pass_line[$name]:-}" ] && [ -z "${verdict[$name]:-}" ]; then
      echo "unit: $source has no line in $list"
      record "$name" "FAIL (not listed)"
    fi
  done
fi

# Compile the package first, then the rest of the RTL and the macro models
rtl=(rtl/qde_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/qde_pkg.sv ] || rtl+=("$file")
done
rtl+=(models/*.v)

runs_total=0
build_time=0
run_time=0
for bench in "${selected[@]}"; do
  source=$folder/$bench.sv
  work=$out/$bench
  echo "unit: $bench"
  if [ ! -f "$source" ]; then
    echo "unit: missing $source"
    record "$bench" "FAIL (missing source)"
    continue
  fi
  mkdir -p "$work"

  # Build
  start=$(now)
  timeout --kill-after=10 1800 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD --timescale 1ns/1ps --x-initial unique --x-assign unique -j "$jobs" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module "$bench" --Mdir "$work/obj" -o bench "${rtl[@]}" "$source" > "$work/build.log" 2>&1
  status=$?
  took=$(( $(now) - start ))
  build_time=$((build_time + took))
  if [ $status -ne 0 ] || [ ! -x "$work/obj/bench" ]; then
    grep -m5 -E '^%Error' "$work/build.log" | sed 's/^/  /'
    echo "unit: $bench build failed (exit $status) in $(seconds $took) s, see $work/build.log"
    record "$bench" "FAIL (build)"
    continue
  fi
  echo "unit: $bench built in $(seconds $took) s"

  # Run every seed with every plusarg set
  bench_start=$(now)
  runs=0
  bad_runs=0
  first_reason=""
  IFS=',' read -ra sets <<< "${variant_list[$bench]}"
  [ ${#sets[@]} -gt 0 ] || sets=("")
  for seed in ${seed_list[$bench]}; do
    for set in "${sets[@]}"; do
      label="seed $seed${set:+ $set}"
      tag=seed$seed$(echo "$set" | tr -c 'A-Za-z0-9\n' '_')
      log=$work/$tag.log
      start=$(now)
      # shellcheck disable=SC2086
      timeout --kill-after=10 "$run_limit" "$work/obj/bench" "+seed=$seed" "+verilator+seed+$seed" $set > "$log" 2>&1
      status=$?

      # Count a run only on its own pass line and a clean exit
      reason=""
      if [ $status -eq 124 ] || [ $status -eq 137 ]; then
        reason="time-out after $run_limit s"
      elif [ $status -ne 0 ]; then
        reason="exit status $status"
      elif grep -qE '^([A-Z]+ +)?FAIL\b|^(\[[0-9]+\] )?%(Error|Fatal)|Assertion failed' "$log"; then
        reason="failure reported"
      elif ! grep -qxF "${pass_line[$bench]}" "$log"; then
        reason="no '${pass_line[$bench]}' line"
      fi
      runs=$((runs + 1))
      if [ -z "$reason" ]; then
        echo "unit:   $label PASS in $(seconds $(( $(now) - start ))) s"
      else
        bad_runs=$((bad_runs + 1))
        [ -n "$first_reason" ] || first_reason="$label, $reason"
        echo "unit:   $label FAIL ($reason) in $(seconds $(( $(now) - start ))) s, see $log"
        grep -m5 -E 'FAIL|ERROR|%(Error|Fatal)|Assertion failed' "$log" | sed 's/^/    /'
      fi
    done
  done
  took=$(( $(now) - bench_start ))
  run_time=$((run_time + took))
  runs_total=$((runs_total + runs))
  if [ $bad_runs -eq 0 ]; then
    record "$bench" "PASS ($runs runs in $(seconds $took) s)"
  else
    record "$bench" "FAIL ($bad_runs of $runs runs, first $first_reason)"
  fi
  echo "unit: $bench ${verdict[$bench]}"
done

# Summary
echo "unit: results"
for name in "${!verdict[@]}"; do
  printf 'unit:   %-24s %s\n' "$name" "${verdict[$name]}"
done | sort
echo "unit: $passed passed, $failed failed, $runs_total runs, building took $(seconds $build_time) s and running $(seconds $run_time) s"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
