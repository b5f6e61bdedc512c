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

The last complete sign-off run judged the third routed pass (`runs/third_pass.rst`): RTL of commit 11447be, flow
of commit aeb17e1, `make gds NUM_CORES=8` and then `make signoff NUM_CORES=8 SIGNOFF_CORES=12` on that commit, from
an empty build folder. Its verdict was SIGNOFF FAIL after 1 hour 49 minutes, with 20 of 34 checks passing
(`runs/signoff.csv`). Its misses were hold at FF (-10.3 ps on scan links between leaves), clock-pin slew at TT
(88.8 ps against 60 ps), one short with 63 spacing violations and 13 DRC markers left by the ECO route, and the
rate goals (89.70% and 71.90%). No routed pass has been made since, so every routed and sign-off figure below is
still that run's.

Since that run the RTL and the flow have changed, each for a cause that the third pass or the bench showed.

- Rates. The read latency is now counted from the accepted request to the last beat, which by Little's law is the
  interval that the requirement's tolerance of tags x 128 B / 25 GB/s bounds (`doc/plan.rst`, Budgets). The
  outbound staging has 144 rows, sixteen of them in flops. A queue's next descriptor line is read ahead into the
  prefetch rows that its taken entries free. The first status word of a half line waits up to 128 cycles for its
  partner, and inbound data beats take the write channel first. The review of that change found eight faults,
  each fixed or listed with its covering run (`doc/design_review.rst`, DR-19 to DR-26). On the RTL of commit
  0781aa4 the workload gives 97.06% outbound and 100.00% inbound (91.26% and 70.78% before the change with the
  same bench), and every one of the 16 bench runs passes (`runs/rate_redesign.rst`). The outbound goal stays
  open: the bench's fabric returns one read at a time, so reads reach their last beat 164.5 ns after acceptance
  on average against the 159 ns applied, while the block's own turnaround is within its per-tag budget.
- Timing of the redesign. The whole redesign at commit 912819f missed core setup at placement by 360 ps in the
  read-ahead and the held status words. The fetcher, scheduler and completion unit were pipelined, and the RTL of
  0781aa4 (186,092 cells) places with core setup at -10.6 ps, repaired in the tree stage (`runs/fourth_pass.rst`).
  The cells now fill 66.9% of the free rows of the frozen outline, 80.4% with their padding.
- Flow. Clock leaves take at most 40 flops within 35 um, the tree stage holds every clock pin to 35 ps at SS on
  its placement estimate and splits leaves that spread over 40 um, the scan chains are stitched again leaf by leaf
  after the tree, global routing repairs with 25 ps of setup margin and 15 ps of hold margin and then stops on any
  clock pin over 54 ps at TT, and the ECO route is gone (`runs/flow_trials.rst`, `runs/fourth_pass.rst`).
  On the RTL of 0781aa4 global routing ends with core setup at +24.0 ps at SS, hold at +8.8 ps at FF, no
  overflow and every clock pin at 45.8 ps or less at TT. The trees miss requirement 7 at the tree stage, with
  insertion of 360.3 ps (core) and 388.4 ps (link) against 350 ps at SS on placement wires, so this RTL has not
  been routed (`runs/fourth_pass.rst`). The numbering of a driver's second twin (commit 33381c4) came after
  that run and has not been run.
- Hand-off. `make views` writes the GDS, abstract LEF, Liberty per mode and corner, netlist, SPEF and mode SDC,
  and checks them against flat timing and the GDS against the LEF (`doc/integration.rst`). The integration notes,
  the pulse report (`runs/pulse_report.rst`, 32 of 32 captures with two full pulses on each controller) and the
  views were made from the third routed pass's final database; the latency report (`runs/latency_report.rst`)
  comes from the bench of the merged runs on the RTL of 0781aa4.

RTL freeze: the RTL is frozen at commit 75a0d89, after the changes that the first pass, the bench and the review of
the specification called for (`runs/cut_frames_and_disables.rst`, `runs/bench_rates.rst`, `runs/first_pass.rst`).
A later RTL change needs a reason from a report, a review or a failing test. Commit 11447be is one: it stops
holding a tag bit and a mask bit that only ever load a 1, which synthesis removes and the proof against the RTL
then finds without a partner; with it the proof passes at the floorplan (`runs/rtl_proof.rst`) and on the third
routed pass's final database. The rate redesign above is another, for the rate goals that the workload missed. The frozen outline is 170.10 x 255.15
um (43,401 um2), from 53% utilization of the frozen RTL's synthesis (`doc/plan.rst`, Floorplan).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Outbound rate, workload at 159 ns | 100% | 97.06% (open) | workload run, RTL of 0781aa4 |
| Inbound rate, workload at 159 ns | 100% | 100.00% | workload run, RTL of 0781aa4 |
| Host read latency applied, request to last beat | at least 159 ns | 159 ns at the least, 164.47 ns on average, 185 ns at the most | workload run, RTL of 0781aa4 |
| Outbound transit | at most 16 ns | 12.11 ns | transit run, RTL of 0781aa4 |
| Inbound transit | at most 16 ns | 15.49 ns | transit run, RTL of 0781aa4 |
| Bench runs | every run passes | 16 of 16; 18 of 18 items of the bench check | `tb/run.sh` and `signoff run --only lock,design,bench,coverage,mutants` on the RTL of 0781aa4 with the bench of 9f677be |
| Coverage, lines and branches | at least 90% | 98.58% and 98.04% | the same run on the bench of 9f677be |
| Mutants caught, all and control logic | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | the same run on the bench of 9f677be (`runs/mutant_survivors.rst`) |
| Cells | about 145,000 (corrected plan); size check at 290,000 | 186,092 synthesized at 0781aa4 (143,095 in the third routed pass) | `make synth` |
| Outline, two wide by three tall, 53% | 170.10 x 255.15 um (43,401 um2), fixed at RTL freeze | the same; cells fill 66.9% of the free rows at 0781aa4 (51.2% in the third pass) | floorplan and global placement stages |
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

Open items stand in `signoff/pending`, each with its figure. The outbound rate is held by the fabric model's one
return port, on which reads wait 5 to 7 ns beyond the 159 ns applied (`doc/plan.rst`, Cases below full rate,
Return port). The synthesized design is 3.7 times the planned 50,000 cells, which makes the die larger than the
plan's 113 x 170 um. NUM_TAGS stays at 32 (`doc/plan.rst`, Floorplan).

Known weaknesses, found by the runs and checks so far:

- The hand-off views and the integration notes were built from the third routed pass's final database. Their
  check against flat timing passes in func at SS, FF and TT (0.01 ps at most), but fails in shift and capture on
  `occ_sel` (183.0 ps at SS) and in capture on `scan_in` (292.4 ps at SS): those pins are bounded by a 10 ns
  maximum delay that `write_timing_model` reduces by the clock insertion. The paths keep more than 9.1 ns of flat
  slack. The output arcs are calibrated to flat timing, so only the input margins are an independent comparison.
- The redesigned RTL of 0781aa4 has been placed and taken through global routing only (`runs/fourth_pass.rst`);
  its routed timing, the routed clock slew and hold after the new leaves, and the 350 ps insertion limit with
  about 8,000 more flops on the trees are not yet known.
- The runs that catch the scheduler's note-merge and the completion unit's second-half mutants depend on timing
  and order, and were tried at seeds 1 and 2 only; the sign-off runs seed 1.
- The bench cannot apply exactly 159 ns to every read: the interface never interleaves the beats of two reads,
  and the engine issues reads on consecutive cycles, so no order of whole reads keeps more than 1,292 of the
  workload's 1,600 deadlines (`runs/rate_redesign.rst`). The workload prints the smallest, mean and largest
  latency to the last beat.
- The queues18 run gives 84.96% outbound and 91.10% inbound, below the specification's estimate of about 97% for
  18 queues; its cause has not been traced.
- The clock driver sizing lives in the tree stage because global routing cannot resize clock drivers: a twin
  made there crashed the router, and any swap there left the parasitics estimator inconsistent (EST-0104). The
  tree stage's placement estimate read the east link leaves at about half their routed slew.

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
| `doc/` | specification (`plan.rst`, with the exception table `exceptions.rst` that `scripts/exceptions.sh` writes), interface (`interface.rst`), review table (`design_review.rst`), integration notes (`integration.rst`, with the pin table `integration_pins.rst`) |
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
| `make views` | the hand-off views in `build/qde/views/`: GDS, abstract LEF, Liberty per mode at SS and FF (and TT in func), netlist, SPEF per corner and the mode SDC, then their check against flat timing and of the GDS against the LEF (`scripts/check_views.sh`) |
| `make eco` | timing and slew repair by threshold-flavour swaps on the extracted wires of the routed database (`build/qde/09_4_eco.odb`), which the final stage reads |
| `make signoff` | everything to the GDS, then `signoff run signoff/qde.toml --record` and the project's own checks (`scripts/project_checks.sh`) |
| `make model` | the Murphi models |
| `tb/run.sh [RUN ...]` | builds the testbench and runs all sixteen runs or the named ones |
| `tests/occ/run.sh` | the clock controller pulse simulation (requirement 6); `tests/occ/pulse_report.py` writes `runs/pulse_report.rst` from the final netlist |
| `scripts/latency_report.py` | writes `runs/latency_report.rst` from the workload and transit logs |
| `scripts/exceptions.sh` | counts the endpoints under each timing exception in every mode on `build/qde/10_final.odb` and writes `doc/exceptions.rst` |

`build/` is not part of the repository. Every result is rebuilt from the committed files.
