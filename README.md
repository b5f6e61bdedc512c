# Abakan-QDE

Abakan-QDE is the queued descriptor I/O engine of one channel link of a mainframe channel subsystem. Host programs
post rings of 16-byte scatter-gather entries in host memory and ring doorbells over AHB-Lite. The engine fetches the
entries, moves each entry's bytes between a 256-bit memory-fabric port (west) and a 256-bit credit-based stream to
the channel link layer (east) in both directions at once, checks and regenerates SEC-DED on every port, writes each
entry's status back once its last byte has been accepted, and then posts an interrupt message. It is built flat as
one level `qde` in ASAP7 at 1.0 GHz, with ten SRAM macros, from SystemVerilog through OpenROAD-flow-scripts
synthesis and the project's own Tcl stages.

![Placed layout](runs/qde_place.png)

## Status

The design is not signed off. This is the trial netlist: full RTL, testbench, constraints and the flow through
placement. The bench figures come from `tb/run.sh` on the RTL of commit bbff387 (`runs/bench_rates.rst`), and the runs
give the same figures on the RTL of commit 7f089ef (`runs/cut_frames_and_disables.rst`). The
others come from commit 7e6ddde, from `make place` on a clean checkout and its reports
(`runs/trial_placement.rst`), at eight threads as CI runs it. The RTL since then has not been placed. The picture above is that run's placement density with the macros outlined.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Outbound rate, workload at 159 ns | 100% | 89.70% (open) | workload run |
| Inbound rate, workload at 159 ns | 100% | 71.90% (open) | workload run |
| Host read latency applied | at least 159 ns | 159 ns | workload run |
| Outbound transit | at most 16 ns | 12.07 ns | transit run |
| Inbound transit | at most 16 ns | 15.49 ns | transit run |
| Bench runs | 12 pass | 12 pass | `tb/run.sh` at 7f089ef |
| Coverage, lines and branches | at least 90% | 98.68% and 97.97% | `signoff run --only coverage` at 7f089ef |
| Mutants caught, all and control logic | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 | `signoff run --only mutants` at 7f089ef |
| Cells | about 50,000 (estimate), ceiling 100,000 | 142,075 synthesized at 7f089ef (142,204 at bbff387, 139,578 at 7e6ddde) | `make synth` |
| Utilization at the floorplan | 53% | 52.76% | floorplan check |
| Outline, two wide by three tall | fixed at RTL freeze | 169.02 x 253.53 um (not frozen) | floorplan stage |
| SLVT share | at most 28% of cells | 13.1% | synthesized netlist |
| Setup at SS after placement, core / link / fab | within 5% of the period | -4.9 / +55.6 / +720.5 ps | placement report |
| Controller pulses (requirement 6) | two full-width pulses per capture | pass on the RTL, 32 phases each | `tests/occ/run.sh` |
| Clock trees, routing, sign-off timing, IR drop, DRC, LVS | requirements 7, 10 | not run yet | |

Open items stand in `signoff/pending`. The outbound rate is held by the staging loop (128 rows cover about 144 ns
of read latency) and by the tag turnaround. The inbound rate is held by the wait for a queue's next descriptor
line, which is read only after the last entry of its line has been taken, and by the status writes that share
the write channel (`doc/plan.rst`, Cases below full rate). The synthesized design is 2.8 times the planned size, which makes the
die larger than the plan's 113 x 170 um. NUM_TAGS stays at 32 (`doc/plan.rst`, Floorplan).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file (top `qde`) |
| `models/` | Verilog models of the three SRAM macros' real pins |
| `tb/` | the self-checking top-level testbench and its reference model (`tb/run.sh`) |
| `tests/` | unit benches, the clock controller pulse simulation (`tests/occ/run.sh`) |
| `model/` | Murphi models of the ownership protocol and the state-table stage (`make model`) |
| `constraints/` | SDC by mode: `qde_func.sdc`, `qde_shift.sdc`, `qde_capture.sdc` |
| `flow/` | synthesis settings and the Tcl stages after it |
| `scripts/` | the floorplan and scan check and its failing-input test |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), review table (`design_review.rst`) |
| `runs/` | the run table, run records, layout picture and report excerpts |

## Tools

The project needs the machine's installed tools: the sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD,
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and rumur (installed by `make model`).

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off of lock, design and bench, the flow through global placement, the early sign-off of the placed database, and the floorplan and scan check |
| `make place` | synthesis and the Tcl stages through global placement (`build/qde/`) |
| `make model` | the Murphi models |
| `tb/run.sh [RUN ...]` | builds the testbench and runs all twelve runs or the named ones |
| `tests/occ/run.sh` | the clock controller pulse simulation (requirement 6) |

`build/` is not part of the repository. Every result is rebuilt from the committed files.
