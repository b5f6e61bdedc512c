#!/usr/bin/env bash
# Clock controller pulse simulation

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

usage() {
  cat <<'EOF'
Usage: tests/occ/run.sh [options]

  --out DIR          output folder (default build/occ)
  --database FILE    placed or final database: writes its netlist and simulates that,
                     with top qde and the controllers' output OR cells probed
  --netlist FILE     gate-level netlist in place of the RTL (may repeat)
  --cells FILE       more cell or macro models (may repeat)
  --top NAME         the netlist's top, when the controllers are flattened into it
  --probe C=PATH     with --top: the net or pin of controller C (core, link, fabric)
                     below the top, for example '\u_occ_core.u_output_or.u_cell .Y'
  --broken KIND      run a broken copy of the RTL controller: three (three pulses),
                     test-enable (PLL gate opened by scan_en), no-latch (PLL gated by
                     a plain AND)

Examples:
  tests/occ/run.sh                                          the RTL controllers
  tests/occ/run.sh --database build/qde/10_final.odb --out build/occ_final
                                                            the final netlist, flat
  tests/occ/run.sh --netlist build/qde/10_final.v --top qde  the same from its netlist
EOF
  exit 2
}

out=build/occ
netlists=()
extra_cells=()
top=""
declare -A probe
broken=""
database=""

while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --database) database=$2; shift 2 ;;
    --netlist) netlists+=("$2"); shift 2 ;;
    --cells) extra_cells+=("$2"); shift 2 ;;
    --top) top=$2; shift 2 ;;
    --probe) probe[${2%%=*}]=${2#*=}; shift 2 ;;
    --broken) broken=$2; shift 2 ;;
    *) usage ;;
  esac
done

fail() {
  echo "PULSE FAIL ($1)"
  exit 1
}

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
mkdir -p "$out"

# Write the netlist of a database
if [ -n "$database" ]; then
  [ -f "$database" ] || fail "missing $database"
  command -v openroad >/dev/null || fail "openroad not found"
  echo "Writing the netlist of $database"
  echo "read_db $database
write_verilog $out/qde.v" >"$out/write_netlist.tcl"
  QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads 1 "$out/write_netlist.tcl" >"$out/write_netlist.log" 2>&1 ||
    { tail -5 "$out/write_netlist.log"; fail "writing the netlist"; }
  netlists+=("$out/qde.v")
  [ -n "$top" ] || top=qde
fi

# Probe the controllers' output cells of a flat qde by default
if [ "$top" = "qde" ]; then
  for controller in core link fab; do
    name=$controller
    [ $controller = fab ] && name=fabric
    [ -n "${probe[$name]:-}" ] || probe[$name]="\\u_occ_$controller.u_output_or.u_cell .Y"
  done
fi

# Choose the controller sources
if [ ${#netlists[@]} -eq 0 ]; then
  design=(rtl/qde_occ.sv rtl/qde_sync.sv rtl/qde_clock_gate.sv rtl/qde_clock_or.sv)
  cells=(tests/occ/ICGx4_ASAP7_75t_SL.v tests/occ/OR2x6_ASAP7_75t_SL.v)
  echo "Design: RTL with behavioural clock gate and OR models"
else
  [ -n "$broken" ] && fail "--broken applies to the RTL only"
  design=("${netlists[@]}")
  bash scripts/cell_models.sh "$out/work" || fail "cell models"
  cells=("$out"/work/asap7_cells_{R,L,SL}.v models/*.v)
  echo "Design: netlist ${netlists[*]} with the kit's cell models and the memory models"
fi
for file in "${design[@]}" "${cells[@]}" "${extra_cells[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# Patch a broken controller
if [ -n "$broken" ]; then
  patched=$out/qde_occ_$broken.sv
  case $broken in
    three)
      sed "s/CAPTURE_PULSES = 2'd2/CAPTURE_PULSES = 2'd3/" rtl/qde_occ.sv >"$patched"
      grep -q "CAPTURE_PULSES = 2'd3" "$patched" || fail "patch did not apply"
      ;;
    test-enable)
      sed "0,/\.test_enable (1'b0)/s//.test_enable (scan_en)/" rtl/qde_occ.sv >"$patched"
      grep -q "\.test_enable (scan_en)" "$patched" || fail "patch did not apply"
      ;;
    no-latch)
      sed "s/\.a (pll_gated)/.a (pll_clk \&\& pll_enable)/" rtl/qde_occ.sv >"$patched"
      grep -q "\.a (pll_clk && pll_enable)" "$patched" || fail "patch did not apply"
      ;;
    *) usage ;;
  esac
  design[0]=$patched
  echo "Broken copy: $patched"
fi

# Write a harness that probes a flattened top
harness=tests/occ/occ_harness.sv
if [ -n "$top" ]; then
  for controller in core link fabric; do
    [ -n "${probe[$controller]:-}" ] || fail "--top needs --probe $controller=PATH"
  done
  harness=$out/occ_harness.sv
  cat >"$harness" <<EOF
// Clock controllers probed inside $top

module occ_harness (
  input  logic       core_pll_clk,
  input  logic       link_pll_clk,
  input  logic       ahb_hclk,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [2:0] occ_sel,
  output logic       core_clock,
  output logic       link_clock,
  output logic       fabric_clock
);

  $top u_top (
    .core_pll_clk (core_pll_clk),
    .link_pll_clk (link_pll_clk),
    .ahb_hclk     (ahb_hclk),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .occ_sel      (occ_sel)
  );

  assign core_clock = u_top.${probe[core]};
  assign link_clock = u_top.${probe[link]};
  assign fabric_clock = u_top.${probe[fabric]};

endmodule
EOF
  echo "Harness: $harness"
fi

# Build and run
echo "Compiling with Icarus"
iverilog -g2012 -o "$out/occ_pulse.vvp" -s occ_pulse_tb \
  tests/occ/occ_pulse_tb.sv "$harness" "${design[@]}" "${cells[@]}" "${extra_cells[@]}" \
  >"$out/compile.log" 2>&1 || { cat "$out/compile.log"; fail "compile"; }
echo "Simulating"
vvp -n "$out/occ_pulse.vvp" | tee "$out/occ_pulse.log" || fail "simulator"
grep -q '^PULSE FAIL' "$out/occ_pulse.log" && exit 1
grep -q '^PULSE PASS$' "$out/occ_pulse.log" || fail "no verdict"

