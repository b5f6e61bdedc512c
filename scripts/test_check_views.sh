#!/usr/bin/env bash
# View checks on damaged views

set -uo pipefail
cd "$(dirname "$0")/.."
export QT_QPA_PLATFORM=offscreen
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
views=${QDE_VIEWS:-build/qde/views}
export QDE_VIEWS=$views
damaged=build/test_check_views
python=${PYTHON_EXE:-python3}
pin=hst_rd_valid
mkdir -p "$damaged"
failures=0

for file in qde.lef qde.gds qde_func_SS.lib qde_shift_SS.lib qde_capture_SS.lib check/qde_func_SS.flat \
  check/qde_shift_SS.flat check/qde_capture_SS.flat check/qde_capture_SS.model.lib; do
  [ -f "$views/$file" ] || { echo "FAIL: missing $views/$file; run make views first"; exit 1; }
done

expect_failure() {
  local name=$1 pattern=$2 log=$3
  shift 3
  "$@" > "$log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -q -- "$pattern" "$log"; then
    echo "PASS: $name failed as it must: $(grep -m1 -- "$pattern" "$log" | sed 's/^ *//')"
  else
    echo "FAIL: $name was not caught (exit $status), see $log"
    failures=$((failures + 1))
  fi
}

# Shift one pin of the abstract by a micron along its edge
echo "Shifting $pin by 1 um in a copy of the abstract"
awk -v pin="$pin" '
  $1 == "PIN" && $2 == pin { inside = 1 }
  inside && $1 == "RECT" { $3 += 1.0; $5 += 1.0; $0 = "        " $0; moved++ }
  $1 == "END" && $2 == pin { inside = 0 }
  { print }
  END { if (moved != 1) exit 1 }
' "$views/qde.lef" > "$damaged/shifted.lef" || { echo "FAIL: could not shift $pin"; exit 1; }
expect_failure "the GDS check on a shifted pin" "label $pin .* outside the LEF pin" "$damaged/shifted.log" \
  "$python" scripts/check_gds_lef.py "$views/qde.gds" "$damaged/shifted.lef"

# Remove one pin's label from a copy of the GDS
echo "Removing the label of $pin from a copy of the GDS"
"$python" - "$views/qde.gds" "$damaged/unlabelled.gds" "$pin" <<'EOF' || { echo "FAIL: could not remove the label"; exit 1; }
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
cell = layout.cell("qde")
removed = 0
for index in layout.layer_indexes():
    shapes = cell.shapes(index)
    for shape in list(shapes.each(db.Shapes.STexts)):
        if shape.text.string == sys.argv[3]:
            shapes.erase(shape)
            removed += 1
layout.write(sys.argv[2])
print(f"Removed {removed} label")
sys.exit(0 if removed == 1 else 1)
EOF
expect_failure "the GDS check on a missing label" "pin $pin has no label" "$damaged/unlabelled.log" \
  "$python" scripts/check_gds_lef.py "$damaged/unlabelled.gds" "$views/qde.lef"

# Move one setup value of the model by 20 ps
echo "Adding 20 ps to the setup arc of hst_rd_ready in a copy of qde_func_SS.lib"
awk '
  /pin\("hst_rd_ready"\)/ { inside = 1 }
  inside && /timing_type : setup_rising/ { setup = 1 }
  inside && setup && /values\("/ && !done {
    match($0, /"[-0-9.]+"/)
    value = substr($0, RSTART + 1, RLENGTH - 2) + 20.0
    $0 = substr($0, 1, RSTART) value substr($0, RSTART + RLENGTH - 1)
    done = 1
  }
  { print }
  END { if (!done) exit 1 }
' "$views/qde_func_SS.lib" > "$damaged/moved.lib" || { echo "FAIL: could not move the setup value"; exit 1; }
expect_failure "the timing check on a moved setup value" "^hst .*FAIL" "$damaged/moved.log" \
  env QDE_MODE=func QDE_CORNER=SS QDE_LIBERTY="$damaged/moved.lib" openroad -no_init -exit -threads 1 scripts/check_views.tcl

# Lower the setup values of a capture select by 20 ps
echo "Taking 20 ps off the setup arcs of occ_sel[2] in a copy of qde_shift_SS.lib"
awk '
  /pin\("/ { inside = 0; setup = 0 }
  /pin\("occ_sel\[2\]"\)/ { inside = 1 }
  inside && /timing_type : setup_/ { setup = 1 }
  inside && /timing_type : hold_/ { setup = 0 }
  inside && setup && /values\("/ {
    match($0, /"[-0-9.]+"/)
    value = substr($0, RSTART + 1, RLENGTH - 2) - 20.0
    $0 = substr($0, 1, RSTART) value substr($0, RSTART + RLENGTH - 1)
    done++
  }
  { print }
  END { if (done != 2) exit 1 }
' "$views/qde_shift_SS.lib" > "$damaged/lowered.lib" || { echo "FAIL: could not lower the setup values"; exit 1; }
expect_failure "the timing check on a lowered capture select" "^test .*FAIL" "$damaged/lowered.log" \
  env QDE_MODE=shift QDE_CORNER=SS QDE_LIBERTY="$damaged/lowered.lib" openroad -no_init -exit -threads 1 scripts/check_views.tcl

# Put back the setup arcs that write_timing_model gave a scan input
echo "Putting the setup arcs of scan_in[9] from the uncalibrated model into a copy of qde_capture_SS.lib"
"$python" - "$views/check/qde_capture_SS.model.lib" "$views/qde_capture_SS.lib" "$damaged/uncorrected.lib" "scan_in[9]" <<'EOF' \
  || { echo "FAIL: could not put back the setup arcs"; exit 1; }
import re
import sys


def setup_values(lines, pin):
    inside = setup = False
    for index, line in enumerate(lines):
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            inside = found.group(1) == pin
        found = re.search(r"timing_type : (\w+);", line)
        if found:
            setup = found.group(1).startswith("setup_")
        if inside and setup and "values(" in line:
            yield index


model = open(sys.argv[1]).readlines()
lines = open(sys.argv[2]).readlines()
old = [model[index] for index in setup_values(model, sys.argv[4])]
new = list(setup_values(lines, sys.argv[4]))
if not old or len(old) != len(new):
    sys.exit(f"found {len(old)} and {len(new)} setup values of {sys.argv[4]}")
for index, line in zip(new, old):
    print(f"{lines[index].strip()} becomes {line.strip()}")
    lines[index] = line
open(sys.argv[3], "w").writelines(lines)
EOF
expect_failure "the timing check on the uncorrected scan_in[9]" "^scan .*FAIL" "$damaged/uncorrected.log" \
  env QDE_MODE=capture QDE_CORNER=SS QDE_LIBERTY="$damaged/uncorrected.lib" openroad -no_init -exit -threads 1 scripts/check_views.tcl

# Drop one pin from a copy of the abstract
echo "Dropping $pin from a copy of the abstract"
awk -v pin="$pin" '
  $1 == "PIN" && $2 == pin { skip = 1 }
  !skip { print }
  $1 == "END" && $2 == pin { skip = 0 }
' "$views/qde.lef" > "$damaged/dropped.lef"
expect_failure "the timing check on an abstract without $pin" "pins differ" "$damaged/dropped.log" \
  env QDE_MODE=func QDE_CORNER=SS QDE_LEF="$damaged/dropped.lef" openroad -no_init -exit -threads 1 scripts/check_views.tcl

echo "$failures of 6 damaged views were not caught"
[ "$failures" -eq 0 ]
