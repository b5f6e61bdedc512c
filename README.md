# Abakan-QDE

Abakan-QDE is the queued descriptor I/O engine of one channel link of a mainframe channel subsystem. Host programs
post rings of 16-byte scatter-gather entries in host memory and ring doorbells over AHB-Lite. The engine fetches the
entries, moves each entry's bytes between a 256-bit memory-fabric port (west) and a 256-bit credit-based stream to
the channel link layer (east) in both directions at once, checks and regenerates SEC-DED on every port, writes each
entry's status back once its last byte has been accepted, and then posts an interrupt message. It is built flat as
one level `qde` in ASAP7 at 1.0 GHz, with ten SRAM macros, from SystemVerilog through OpenROAD-flow-scripts
synthesis and the project's own Tcl stages.

![Placed layout of the first full pass](runs/qde_place.png)

## Status

The design is not signed off. The first full pass has taken the RTL of commit 4bfa412 through clock trees, global
routing and detailed routing with the flow of commit bfc456f (`runs/first_pass.rst`). Global routing has no overflow and, with
estimated wires, meets setup at SS and hold at SS and FF in every clock. Detailed routing has not finished:
its first iteration ended with 44,221 violations, most of them end-of-line, spacing and short rules on M2
and M3, the layers that global routing had filled most (42% and 49% of their tracks, against 17% and 16% on M4 and
M5). So no routed database, GDS or hand-off views exist yet, and the picture above is the placement of that run. The sign-off
command has not yet been run on a routed database, so setup and hold at sign-off, IR drop, DRC, LVS, gate-level
simulation and equivalence are not measured. `make signoff` has not yet run from a clean checkout.

RTL freeze: the RTL is frozen at commit 75a0d89, after the changes that the first pass, the bench and the review of
the specification called for (`runs/cut_frames_and_disables.rst`, `runs/bench_rates.rst`, `runs/first_pass.rst`).
A later RTL change needs a reason from a report, a review or a failing test. The frozen outline is 170.10 x 255.15
um (43,401 um2), from 53% utilization of the frozen RTL's synthesis (`doc/plan.rst`, Floorplan). The frozen RTL has
been synthesized and placed (RTL of 3214464, which differs from the frozen RTL only in the place of one
declaration), not routed.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Outbound rate, workload at 159 ns | 100% | 89.70% (open) | workload run, frozen RTL |
| Inbound rate, workload at 159 ns | 100% | 71.90% (open) | workload run, frozen RTL |
| Host read latency applied | at least 159 ns | 159 ns | workload run |
| Outbound transit | at most 16 ns | 12.07 ns | transit run, frozen RTL |
| Inbound transit | at most 16 ns | 15.49 ns | transit run, frozen RTL |
| Bench runs | 12 pass | 12 pass | `tb/run.sh`, frozen RTL |
| Coverage, lines and branches | at least 90% | 98.68% and 97.97% | `signoff run --only lock,design,bench,coverage,mutants`, frozen RTL |
| Mutants caught, all and control logic | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 | the same run |
| Cells | about 50,000 (estimate); size check at 1.5 times the 100,000 setting | 142,075 synthesized, frozen RTL (139,392 at 4bfa412) | `make synth` |
| Outline, two wide by three tall, 53% | fixed at RTL freeze | 170.10 x 255.15 um (43,401 um2), core 165.78 x 250.83 um, 52.7% | floorplan stage, frozen RTL |
| SLVT share | at most 28% of cells | 7.95% after global routing (first run of the first pass) | `scripts/check_vt.tcl` |
| Setup at SS and hold at SS and FF after global routing | closed | core +5.1 ps, link +117.5 ps, fab +749.2 ps; hold +3.1 ps at FF | global routing report, first pass |
| Clock tree insertion and skew (requirement 7) | at most 350 and 80 ps | core 428.8 and 36.2 ps, link 484.4 and 73.2 ps at SS (open) | `scripts/clock_tree.sh`, first pass, placement wires |
| Controller pulses (requirement 6) | two full-width pulses per capture, no runt | pass on the RTL and on the netlists of synthesis, placement and the clock tree stage (first run) | `tests/occ/run.sh` |
| Scan shift through the 16 chains | every chain passes its pattern | pass on the placed and clock tree netlists (first run) | `scripts/scan_shift.sh` |
| Four-state reset | no control output unknown after reset | pass on the RTL and on three netlists of the first run | `scripts/four_state.sh` |
| Global routing overflow | none | 0, with M2 at 42% and M3 at 49% of their tracks | global routing, first pass |
| Detailed routing violations | none | 44,221 after the first iteration, not finished (open) | detailed routing, first pass |
| Sign-off timing with extracted wires, IR drop, DRC, LVS, gate simulation, equivalence | pass | not run | |

Open items stand in `signoff/pending`, each with its figure. The outbound rate is held by the staging loop (128 rows
cover about 144 ns of read latency) and by the tag turnaround. The inbound rate is held by the wait for a queue's
next descriptor line, which is read only after the last entry of its line has been taken, and by the status writes
that share the write channel (`doc/plan.rst`, Cases below full rate). The synthesized design is 2.8 times the
planned size, which makes the die larger than the plan's 113 x 170 um. NUM_TAGS stays at 32 (`doc/plan.rst`,
Floorplan).

Known weaknesses, found by the runs and checks so far:

- The flow's sessions with both corners read the FF RVT XOR, XNOR and half-adder cells from a newer library
  whose timing groups do not match the SS one (STA-1111), so the flow's own FF hold on those cells may be off.
  Sign-off times each corner alone.
- The clock tree check gives insertion without OCV derates and, until a routed database exists, with placement
  wires. The pulse check is zero-delay and probes the controllers' outputs, not the tree leaves.
- The four-state run drives no traffic, so only four register reads check buses under their valid.
- No run sets INBOUND in the middle of an outbound frame, and no run shows the outbound full-rate condition
  (five queues, latency within tolerance); every rate run is at 159 ns.
- Coverage of the per-queue frame ends relies on seed 1 of the small and collide runs leaving every queue free.
- The eight unit benches in `tests/unit/` run only in Verilator, which is two-state, because Icarus rejects
  them. With Verilator 5.046, `make unit` (`tests/unit/run.sh`) passes all eight on the RTL of commit 4cd2625
  in 40 runs with pinned seeds (AHB-Lite registers, completion, inbound drain, link receiver, outbound fill,
  scheduler, staging and tag tracker).
- After global routing the worst core path is the fanout of `hst_wr_ready` to the held write data (5.1 ps).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file (top `qde`) |
| `models/` | Verilog models of the three SRAM macros' real pins |
| `tb/` | the self-checking top-level testbench and its reference model (`tb/run.sh`) |
| `tests/` | unit benches, the clock controller pulse simulation on the RTL or a netlist (`tests/occ/run.sh`) |
| `model/` | Murphi models of the ownership protocol and the state-table stage (`make model`) |
| `constraints/` | SDC by mode: `qde_func.sdc`, `qde_shift.sdc`, `qde_capture.sdc` |
| `flow/` | synthesis settings and the Tcl stages after it |
| `scripts/` | the project's own checks (floorplan and scan, SLVT share, clock trees, scan shift, four-state reset) with their failing-input tests, and `project_checks.sh`, which runs them on the final database |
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
| `bash .ci/run` | the test command: sign-off of lock, design, bench, coverage and mutants beside the flow through placement, then the early sign-off of the placed database and the floorplan and scan check |
| `make place` | synthesis and the Tcl stages through placement (`build/qde/`) |
| `make cts`, `make route`, `make final`, `make gds` | clock trees, global and detailed routing, fill and final netlist and parasitics, GDS |
| `make views` | the hand-off views in `build/qde/views/`: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and the mode SDC |
| `make signoff` | everything to the GDS, then `signoff run signoff/qde.toml --record` and the project's own checks (`scripts/project_checks.sh`) |
| `make model` | the Murphi models |
| `tb/run.sh [RUN ...]` | builds the testbench and runs all twelve runs or the named ones |
| `tests/occ/run.sh` | the clock controller pulse simulation (requirement 6) |

`build/` is not part of the repository. Every result is rebuilt from the committed files.
