# Abakan-QDE

Abakan-QDE is the queued descriptor I/O engine of one channel link of a mainframe channel subsystem. Host programs
post rings of 16-byte scatter-gather entries in host memory and ring doorbells over AHB-Lite. The engine fetches the
entries, moves each entry's bytes between a 256-bit memory-fabric port (west) and a 256-bit credit-based stream to
the channel link layer (east) in both directions at once, checks and regenerates SEC-DED on every port, writes each
entry's status back once its last byte has been accepted, and then posts an interrupt message. It is built flat as
one level `qde` in ASAP7 at 1.0 GHz, with ten SRAM macros, from SystemVerilog through OpenROAD-flow-scripts
synthesis and the project's own Tcl stages.

![Routed layout of the third routed pass, wiring above M3](runs/qde_routed.png)

## Status

The design is not signed off.

The last complete sign-off run judged the third routed pass (`runs/third_pass.rst`): RTL of commit 11447be through
main's synthesis, flow of commit aeb17e1, run with `make gds NUM_CORES=8` and then `make signoff NUM_CORES=8
SIGNOFF_CORES=12` on that commit, from a build folder rebuilt empty. Its verdict is SIGNOFF FAIL after 1 hour 49
minutes, and its figures are in `runs/signoff.csv`. Of 34 checks, 20 pass, among them gatesim (24 runs on the final
netlist), equivalence, structure, crossings, grid, IR drop, power, placement, macros, parasitics, corners and the
timing constraint checks. The proof against the RTL now passes on the final database (711 of 73,260 compare points
on random cycles), and setup (worst +2.0 ps at SS) and slew pass at every corner. The misses of that run:

- Hold at FF misses by 10.3 ps on 10 endpoints in func and capture and 12 in shift, and at TT by 0.2 ps on one: scan
  paths from a register's `QN` to the next one's `SI`, worst `u_completion.out_desc[14][21]` to
  `u_completion.out_desc[24][21]` (`runs/third_pass_worst_paths.txt`). The ECO route added a leaf copy to the trunk
  net above the capturing leaf, routed that net again and had timed it on its placement estimate (+3.1 ps).
- Clock-pin slew at TT reaches 88.8 ps against 60 ps on 21 of 23,494 pins (115.8 ps on 299 pins in the second pass).
- One short on M2 between `_018777_` and the ECO route's new leaf net `clknet_leaf_68_core_clk_split1` (routing and
  LVS), 63 more violations of the technology LEF's spacing rules, and 13 DRC markers of the M2 and M3
  corner-to-corner spacing rules, none of which the detailed route or the second pass left. They most likely come
  from the ECO route, which routes its nets with every other net held as special wiring; the nets involved are not
  traced.
- The rate goals: outbound 89.70% and inbound 71.90% of full rate.
- rtl and electrical fail only on the second pass's rows in the pending list of commit aeb17e1, under which nothing
  fails now. The list on main holds only the misses above.

The project's checks on the same final database all pass: floorplan and scan, SLVT share (6.58% of 142,369 cells),
clock trees, controller pulses, four-state reset on the RTL and the final netlist, and the scan shift through all 16
chains.

The ECO stage swaps cells only between threshold flavours, which share every metal shape: on this pass it swapped
73 cells and took setup at SS from -17.3 to +3.7 ps and hold at FF from -20.8 to -12.8 ps. The ECO route stage
(first run on this pass) then split the 27 leaf clock nets whose pins passed 54 ps at TT (30
driver copies, 584 loads moved), added 188 hold buffers and routed the 454 changed nets in 26 minutes at 33.3 GB.
Its hold repair and its routing are the most likely sources of the hold and routing misses above
(`runs/third_pass.rst`, Findings for the next pass).

Since that run the flow builds clock leaves of at most 40 flops within 35 um, stitches the scan chains again leaf
by leaf after the tree, checks every clock pin's slew at TT at global routing, repairs there with 25 ps of setup
margin and 15 ps of hold margin, and has no ECO route (`runs/flow_trials.rst`). These changes have been run through
global routing only.

RTL freeze: the RTL is frozen at commit 75a0d89, after the changes that the first pass, the bench and the review of
the specification called for (`runs/cut_frames_and_disables.rst`, `runs/bench_rates.rst`, `runs/first_pass.rst`).
A later RTL change needs a reason from a report, a review or a failing test. Commit 11447be is one: it stops
holding a tag bit and a mask bit that only ever load a 1, which synthesis removes and the proof against the RTL
then finds without a partner; with it the proof passes at the floorplan (`runs/rtl_proof.rst`) and on the third
routed pass's final database. The frozen outline is 170.10 x 255.15
um (43,401 um2), from 53% utilization of the frozen RTL's synthesis (`doc/plan.rst`, Floorplan).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Outbound rate, workload at 159 ns | 100% | 89.70% (open) | workload run, frozen RTL |
| Inbound rate, workload at 159 ns | 100% | 71.90% (open) | workload run, frozen RTL |
| Host read latency applied | at least 159 ns | 159 ns | workload run |
| Outbound transit | at most 16 ns | 12.07 ns | transit run, frozen RTL |
| Inbound transit | at most 16 ns | 15.49 ns | transit run, frozen RTL |
| Bench runs | 12 pass | 12 pass; 18 of 18 items of the bench check | `tb/run.sh` on the RTL of 11447be; sign-off run of the third routed pass |
| Coverage, lines and branches | at least 90% | 98.68% and 97.97% | `signoff run --only lock,design,bench,coverage,mutants`, frozen RTL; the coverage check passes again on the RTL and bench of 11447be |
| Mutants caught, all and control logic | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 | the same run; the mutants check passes again in the sign-off run of the third routed pass (RTL and bench of 11447be) |
| Cells | about 50,000 (estimate); size check at 1.5 times the 100,000 setting | 142,127 synthesized in the first routed pass, 141,543 in the second, 143,095 in the third (main); size check passes | `make synth`, sign-off run of the third routed pass |
| Outline, two wide by three tall, 53% | fixed at RTL freeze | 170.10 x 255.15 um (43,401 um2), core 165.78 x 250.83 um, 52.7% | floorplan stage, frozen RTL |
| SLVT share | at most 28% of cells | 6.58% of 142,369 cells | `scripts/check_vt.tcl`, final database of the third routed pass |
| Setup and hold at every corner, sign-off | no miss | setup +2.0 ps at SS; hold -10.3 ps at FF on 10 endpoints in func, -0.2 ps at TT on 1 (open) | sign-off run of the third routed pass |
| Clock tree insertion and skew (requirement 7) | at most 350 and 80 ps | core 342.4 and 55.3 ps, link 302.4 and 47.6 ps at SS in func (core 321.3 and 40.1 ps in the second pass) | `scripts/clock_tree.sh`, third routed pass, extracted wires |
| Controller pulses (requirement 6) | two full-width pulses per capture, no runt | pass on the final netlist (1,188 pulses) | `tests/occ/run.sh`, third routed pass |
| Scan shift through the 16 chains | every chain passes its pattern | pass on the final netlist (longest chain 1,585 registers) | `scripts/scan_shift.sh`, third routed pass; gatesim of the same netlist |
| Four-state reset | no control output unknown after reset | pass on the RTL and the final netlist | `scripts/four_state.sh`, third routed pass |
| Global routing overflow | none | 0, with M2 at 57.2% and M3 at 60.5% of the tracks left to it | global routing, third routed pass |
| Detailed routing violations | none | 0 after 7 iterations in each routed pass; the ECO route left 1 short (open) | detailed routing of the three routed passes; ECO route of the third |
| IR drop, power, placement, equivalence, proof against the RTL, parasitics, macros, constraints, exceptions, corners, grid, crossings | pass | pass | sign-off run of the third routed pass |
| Routing and LVS (traced) | no violation, no short | 1 short and 63 spacing violations of the technology LEF after the ECO route (open) | sign-off run of the third routed pass |
| DRC | no class of error beyond a stock block's | 13 markers of M2.S.6 and M3.S.6, which stock blocks do not break (open); 51,890 more in 17 rules that stock blocks break, which the check does not judge | sign-off run of the third routed pass, 94 of 468 windows |
| Clock-pin slew at TT | at most 60 ps | 88.8 ps, 21 of 23,494 pins over (open) | sign-off run of the third routed pass |
| Signal slew | at most Liberty's limit | no pin over at any corner | sign-off run of the third routed pass |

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
- The pulse check is zero-delay and probes the controllers' outputs, not the tree leaves.
- The four-state run drives no traffic, so only four register reads check buses under their valid.
- No run sets INBOUND in the middle of an outbound frame, and no run shows the outbound full-rate condition
  (five queues, latency within tolerance); every rate run is at 159 ns.
- Coverage of the per-queue frame ends relies on seed 1 of the small and collide runs leaving every queue free.
- The eight unit benches in `tests/unit/` run only in Verilator, which is two-state, because Icarus rejects
  them. With Verilator 5.046, `make unit` (`tests/unit/run.sh`) passes all eight on the RTL of commit 4cd2625
  in 40 runs with pinned seeds (AHB-Lite registers, completion, inbound drain, link receiver, outbound fill,
  scheduler, staging and tag tracker).
- The bench's shift check on a netlist rests on the chains: a netlist whose every `scan_out` stays constant looks
  like the RTL, and then only the functional checks run. The bench cannot tell which chain serves which domain,
  so the claim that each domain took the scan clock rests on the stitch script's rule that no chain crosses one.
- Synthesis finds the registers that it would merge from a trial synthesis of a flat copy without ABC or flop
  mapping, so a merge made only later in the flow would be missed.
- The rtl check's undecided points (1,091 next states on main's synthesis, among them `u_completion.cwr_ecc` and
  `u_fetch.place_entry`) rest on its random runs, not on a proof.
- The functional ports' budgets against the scan clock took the hold buffers of the tree stage from 1,377 to
  3,219 in the second pass.
- The power grid's via stacks give most of the DRC deck's markers. They lie in rules that stock blocks break, so
  the grid was left as it is; a trial with wider M5 and M7 straps removed three of those rules' markers in test
  windows but doubled V5.M6.AUX.2 (`runs/second_pass.rst`).
- The ECO stage cannot add cells: an incremental detailed route of the whole design outgrew the machine. The ECO
  route stage, which added cells and routed their nets with every other net held as special wiring, left a short and
  most likely the spacing violations above on the third pass, and is no longer part of the flow. The final stage
  reads the ECO stage's database, so a routed design that needs new cells goes back to global routing.
- The core tree's insertion at SS is 342.4 ps, 8 ps under the 350 ps of requirement 7 (321.3 ps in the second
  pass); how much of the rise the leaf splits caused has not been measured.
- The ECO's hold and slew swaps are kept by slack totals and counts from the flow's own timing, which matched
  sign-off's worst hold (-7.0 ps) on the second pass but read -3.9 ps on an input port that sign-off passes.
- The clock tree check gives insertion without OCV derates.
- Detailed routing peaks at 42.5 GB at 8 threads on this 47 GB machine, so nothing large can run beside it.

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
| `scripts/` | the project's own checks (floorplan and scan, SLVT share, clock trees, scan shift, four-state reset) with their failing-input tests, the test of the ECO stage's guard (`test_eco_guard.sh`), and `project_checks.sh`, which runs them on the final database |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification (`plan.rst`, with the exception table `exceptions.rst` that `scripts/exceptions.sh` writes), interface (`interface.rst`), review table (`design_review.rst`) |
| `runs/` | the run table, run records, layout picture and report excerpts |

## Tools

The project needs the machine's installed tools: the sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD,
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and rumur (installed by `make model`).

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: synthesis beside the sign-off of lock, design, bench, coverage and mutants and the unit benches, then placement, then the early sign-off of the placed database beside the floorplan and scan check, and the test of the ECO stage's guard |
| `make place` | synthesis and the Tcl stages through placement (`build/qde/`) |
| `make cts`, `make route`, `make final`, `make gds` | clock trees, global and detailed routing, fill and final netlist and parasitics, GDS |
| `make views` | the hand-off views in `build/qde/views/`: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and the mode SDC |
| `make eco` | timing and slew repair by threshold-flavour swaps on the extracted wires of the routed database (`build/qde/09_4_eco.odb`), which the final stage reads |
| `make signoff` | everything to the GDS, then `signoff run signoff/qde.toml --record` and the project's own checks (`scripts/project_checks.sh`) |
| `make model` | the Murphi models |
| `tb/run.sh [RUN ...]` | builds the testbench and runs all twelve runs or the named ones |
| `tests/occ/run.sh` | the clock controller pulse simulation (requirement 6) |
| `scripts/exceptions.sh` | counts the endpoints under each timing exception in every mode on `build/qde/10_final.odb` and writes `doc/exceptions.rst` |

`build/` is not part of the repository. Every result is rebuilt from the committed files.
