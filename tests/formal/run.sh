#!/usr/bin/env bash
# Row keep equivalence proof

set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

usage() {
  cat <<'EOF'
Usage: tests/formal/run.sh [options]

  --out DIR       output folder (default build/formal/keep_row)
  --depth N       induction depth in cycles (default 2)
  --timeout SEC   limit of the proof (default 3600)
  --from TEXT     text of rtl/qde_desc_fetch.sv that the mutant changes, found exactly once
                  (default the term of the row keep, 'place_row < line_slot[q] && line_rest_held[q]')
  --to TEXT       its replacement in the mutant (default "1'b1 && line_rest_held[q]")

The proof passes only when SymbiYosys proves the miter by k-induction. Any other
verdict (a counterexample, a failed induction, a time-out or an error) fails.
EOF
  exit 2
}

out=build/formal/keep_row
depth=2
limit=3600
from='place_row < line_slot[q] && line_rest_held[q]'
to="1'b1 && line_rest_held[q]"
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --depth) depth=$2; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    --from) from=$2; shift 2 ;;
    --to) to=$2; shift 2 ;;
    *) usage ;;
  esac
done

fail() {
  echo "formal: $1"
  echo "formal: FAIL"
  exit 1
}

# Stop on a missing tool
for tool in sby yosys yices-smt2; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
echo "formal: $(yosys -V) with $(sby --version 2>&1 | head -n 1)"

# Copy the RTL and build the mutant from the copy
rm -rf "$out"
mkdir -p "$out"
cp -r rtl "$out/rtl"
source_file=$out/rtl/qde_desc_fetch.sv
mutant_file=$out/qde_desc_fetch_mutant.sv
content=$(< "$source_file")
count=$(grep -F -o -- "$from" "$source_file" | wc -l)
[ "$count" -eq 1 ] || fail "'$from' found $count times in rtl/qde_desc_fetch.sv, not once"
printf '%s\n' "${content/"$from"/"$to"}" \
  | sed 's/^module qde_desc_fetch$/module qde_desc_fetch_mutant/' > "$mutant_file"
grep -q '^module qde_desc_fetch_mutant$' "$mutant_file" || fail "module header of the mutant not found"
echo "formal: mutant replaces '$from' with '$to'"
diff -u "$source_file" "$mutant_file" | grep '^[-+] ' | sed 's/^/formal:   /'

# Write the proof task
# The fetcher's own immediate assertions are removed from both copies, because several of them
# check the scheduler's commands, which are free here. The undriven read port of the macro
# stand-in becomes a free value in every cycle. The fetcher's arrays are mapped to flip-flops,
# because the SMT back end takes all read ports of one array as one cell and would see a loop
# where the data of one port feeds the address of another.
cat > "$out/keep_row.sby" <<EOF
[options]
mode prove
depth $depth
timeout $limit

[engines]
smtbmc yices

[script]
read_slang qde_pkg.sv qde_desc_fetch.sv qde_prefetch_ram.sv qde_desc_fetch_mutant.sv fakeram_256x128.sv keep_row_miter.sv --top keep_row_miter
prep -top keep_row_miter
chformal -remove a:src=qde_desc_fetch*
select -assert-none t:\$check a:src=qde_desc_fetch* %i
memory_map
opt -fast
setundef -undriven -anyseq

[files]
rtl/qde_pkg.sv
rtl/qde_desc_fetch.sv
rtl/qde_prefetch_ram.sv
qde_desc_fetch_mutant.sv
$root/tests/formal/fakeram_256x128.sv
$root/tests/formal/keep_row_miter.sv
EOF

# Prove the miter
echo "formal: proving by k-induction, depth $depth, limit ${limit} s"
start=$SECONDS
: > "$out/sby.log"
(cd "$out" && sby -f keep_row.sby) > "$out/sby.log" 2>&1 &
sby_pid=$!
tail -n +1 --pid=$sby_pid -f "$out/sby.log" \
  | grep --line-buffered -E 'Checking assertions|Trying induction|summary: (engine|counterexample|  failed)|DONE|ERROR' \
  | sed -u 's/^SBY [0-9: ]*\[keep_row\] /formal: /'
wait $sby_pid
echo "formal: sby finished after $((SECONDS - start)) s"

# Count the checks in the model, so that an empty miter can't pass
model=$out/keep_row/model/design_smt2.smt2
asserts=$(grep -c '^; yosys-smt2-assert ' "$model" 2>/dev/null)
assumes=$(grep -c '^; yosys-smt2-assume ' "$model" 2>/dev/null)
echo "formal: model holds ${asserts:-0} assertions and ${assumes:-0} assumptions"
[ "${asserts:-0}" -gt 0 ] || fail "no assertion reached the model"

# Judge the verdict
status=$(cat "$out/keep_row/status" 2>/dev/null)
echo "formal: status ${status:-missing}"
case $status in
  PASS*) echo "formal: PASS, the mutant is equivalent to the RTL" ;;
  *) fail "no proof, see $out/sby.log" ;;
esac
