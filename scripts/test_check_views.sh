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

for file in qde.lef qde.gds qde_func_SS.lib check/qde_func_SS.flat; do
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

# Drop one pin from a copy of the abstract
echo "Dropping $pin from a copy of the abstract"
awk -v pin="$pin" '
  $1 == "PIN" && $2 == pin { skip = 1 }
  !skip { print }
  $1 == "END" && $2 == pin { skip = 0 }
' "$views/qde.lef" > "$damaged/dropped.lef"
expect_failure "the timing check on an abstract without $pin" "pins differ" "$damaged/dropped.log" \
  env QDE_MODE=func QDE_CORNER=SS QDE_LEF="$damaged/dropped.lef" openroad -no_init -exit -threads 1 scripts/check_views.tcl

echo "$failures of 4 damaged views were not caught"
[ "$failures" -eq 0 ]
