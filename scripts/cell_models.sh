#!/usr/bin/env bash
# Kit cell models for gate-level simulation

set -euo pipefail

out=${1:?usage: scripts/cell_models.sh FOLDER}
: "${FLOW_HOME:=/opt/orfs/flow}"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# Find the kit's models
# The kit gives the RVT models and the physical-only cells. DFFHQN models in dff.v repeat
# the sequential file's, so it is left out.
files=("$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_*.v "$kit"/asap7sc7p5t_SEQ_RVT_TT_*.v "$kit/empty.v")
for file in "${files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "cell_models: missing $file" >&2
    exit 1
  fi
done

# Copy the models once per threshold flavour
# Every flop's output gets 10 ps of delay, because with zero-delay clock buffers a flop would
# otherwise take its neighbour's new value in the same time step.
for flavour in R L SL; do
  target=$out/asap7_cells_$flavour.v
  : >"$target"
  for file in "${files[@]}"; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
      -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.01 (\2, \3);/' \
      "$file" >>"$target"
  done
done

# Check that the flop delay went in
delayed=$(grep -c 'buf #0.01 (QN\?, int_fwire_IQN\?)' "$out/asap7_cells_R.v" || true)
if [ "$delayed" -lt 20 ]; then
  echo "cell_models: the flop output delay was not applied ($delayed flops)" >&2
  exit 1
fi
echo "cell_models: $out/asap7_cells_{R,L,SL}.v, $delayed flop models with 10 ps of output delay each"
