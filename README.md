# Abakan-QDE

Abakan-QDE is the queued descriptor I/O engine of one channel link of a mainframe channel subsystem. Host programs
post rings of 16-byte scatter-gather entries in host memory and ring doorbells over AHB-Lite. The engine fetches the
entries, moves each entry's bytes between a 256-bit memory-fabric port (west) and a 256-bit credit-based stream to
the channel link layer (east) in both directions at once, checks and regenerates SEC-DED on every port, writes each
entry's status back once its last byte has been accepted, and then posts an interrupt message. It is built flat as
one level `qde` in ASAP7 at 1.0 GHz, with ten SRAM macros, from SystemVerilog through OpenROAD-flow-scripts
synthesis and the project's own Tcl stages.

![Routed layout of the transit and rate pass, RTL of fbb12c4, wiring above M3](runs/qde_routed.png)

## Status

Main is not signed off. Main's RTL is that of commit 25da65b. Its layout, from an empty build folder with the
flow of commit 45ad23a (`runs/pin_hold_pass.rst`), reached global routing: core setup -15.0 ps at SS, hold
+15.0 ps at FF, no overflow, clock pins at most 51.8 ps at TT, and two signal pins over the 320 ps slew limit
(334.1 and 333.3 ps), which the ECO stage's slew swap would take next. Detailed routing was started and stopped
unfinished, so this RTL has no routed database and no sign-off, and no layout or sign-off figure in the table
below comes from it.

The last layout that went through sign-off is that of the transit and rate pass, of the RTL of fbb12c4, recorded
at commit 4b1ff53 (`runs/transit_rate_pass.rst`, worst paths in `runs/transit_rate_pass_worst_paths.txt`):
`make signoff NUM_CORES=8 SIGNOFF_CORES=12` at commit 62a2edf gave **SIGNOFF OPEN**, with 27 checks passing and
only `goals` open, on the workload's outbound rate (95.33%). The layout rows of the table below are that run's,
and the picture above is its routed layout.

Main's RTL mends two outbound waits against fbb12c4 (`runs/pin_hold_pass.rst`). Each comes with a testbench case
that fails on the RTL before it:

- A spilled word that the commit row waits for now leaves within a few cycles: the outbound fill drops its ready
  until it does. Before, beats that came back to back kept it in its spill slot, and the link idle, for as long as
  they came. The transit run's reorder case, with reads returned out of order, gives at most 10.59 ns from the
  later of a beat's arrival and the link's beat before it to its departure (119.04 ns before).
- The hold on data returns now refuses beats at the pins: the host port registers the tag tracker's decision into
  `hst_rsp_ready`, and every beat taken in goes on into the staging, where the hold counts it. Before, up to two
  data beats taken in after a hold began waited inside the port for the whole hold. The transit run's workload
  part, now at seeds 1 to 8, gives 14.91 to 15.31 ns outbound (16.15 ns at seed 6 before). A descriptor line
  read presented during a hold passes after one refused cycle.

The sign-off now judges the outbound full-rate cases of the aligned run (aligned, mixed6, short5 and long5, which
joined that run) as goals against 100%, in `signoff/qde.toml`, where a miss used to fail the run. A failing run
stops the sign-off's coverage and mutant checks, which need every listed run to pass.

What is open, each with its row in `signoff/pending`:

- **Outbound rate** (`goals`): 95.23% in the workload, the lowest of seeds 1 to 8 (up to 96.06%), against 100%.
  The bench's fabric returns one read at a time, so reads reach their last beat 167.14 ns after acceptance on
  average against the 159 ns applied, and the return hold adds to that wait. A trial of 40 and 48 data tags gave
  95.39% (`runs/data_tag_trial.rst`), a bound on read issue in place of the hold gave 96.48% with outbound transit
  at 32.63 ns (`runs/outbound_window_trial.rst`), and five variants of the pin hold (`runs/pin_hold_pass.rst`)
  gave either more than 16 ns of transit or less rate.
- **short5 and long5** (`goals`): 99.94% and 99.46% against full rate. The hold at the pins costs them a little:
  the first beat after a release reaches the tag tracker two cycles after the decision, and a line read presented
  during a hold loses a cycle. With the hold in the tracker short5 gave 100.00% at seed 1 and long5 99.55%. A
  hold that ends one row early gives that rate back, with 16.07 ns of outbound transit.

Trial scripts kept outside the build and CI: `runs/eco_route_trial.tcl` runs on the second routed pass's ECO
database (RTL of commit 75a0d89), `runs/split_trial.tcl` and `runs/slew_estimate_probe.tcl` on the slew margin
pass's routed database (built at commit c4da332), as their run records say.

What changed for the release pass, each for a cause that an earlier run showed:

- Rates. The read latency is counted from the accepted request to the last beat, which by Little's law is the
  interval that the requirement's tolerance of tags x 128 B / 25 GB/s bounds (specification, Budgets). The
  outbound staging has 144 rows, sixteen of them in flops; a queue's next descriptor line is read ahead into the
  rows that its taken entries free; a half line's first status word waits up to 128 cycles for its partner, and
  inbound data beats take the write channel first. The review of that change found eight faults, each fixed or
  listed with its covering run (design review table, DR-19 to DR-26). The workload went from 91.26% outbound
  and 70.78% inbound to 97.06% and 100.00% (`runs/rate_redesign.rst`). The fetcher, scheduler and completion unit
  were pipelined for timing (`runs/fourth_pass.rst`).
- Clock trees (requirement 7). The PLL repeaters are left out of the driver sizing, each controller's OR drives
  the first tree level, memory clock buffers hang on the nearest leaves' parent, leaf buffer inputs are held to
  35 ps at SS, and drivers of clock pins over 28 ps at SS are upsized. Core insertion at the tree stage fell from
  360.3 to 329.8 ps and link from 388.4 to 327.4 ps (`runs/release_pass.rst`, Clock trees).
- Global routing repairs hold a second time after the first round's buffers are legalized, with 25 ps of setup
  margin, and the ECO route is gone: detailed routing left no violation and nothing was rerouted after it.

RTL freeze: the RTL was frozen at commit 75a0d89. Each later change has a reason from a report, a review or a failing
test: commit 11447be stops holding a tag bit and a mask bit that only ever load a 1 (`runs/rtl_proof.rst`), and the
rate redesign and its pipelining, ending at commit 0781aa4, answer the rate goals that the workload missed, and the
repairs of dbc1dbf, dd5e8df and 25da65b answer cases at the ports that broke the interface's rules and the transit
and rate goals. The bench rows of the table below come from main's RTL (25da65b), and the layout rows from the
sign-off run of the transit and rate pass (RTL of fbb12c4). The frozen
outline is 170.10 x 255.15 um (43,401 um2), from 53% utilization of the frozen RTL's synthesis (specification,
Floorplan); the cells of 0781aa4 fill 66.9% of its free rows.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Outbound rate, workload at 159 ns | 100% | 95.23%, lowest of seeds 1 to 8 (open) | bench on 25da65b |
| Outbound full-rate cases (requirement 3) | 100% | aligned 100.00%, mixed6 100.00%, short5 99.94% (open), long5 99.46% (open), seed 1 | bench on 25da65b, aligned run |
| Inbound rate, workload at 159 ns | 100% | 100.00% at every seed from 1 to 8 | bench on 25da65b |
| Host read latency applied, request to last beat | at least 159 ns | 159 ns at the least, 167.14 ns on average, 188 ns at the most | bench on 25da65b |
| Outbound transit | at most 16 ns | 15.31 ns, the largest over entry sizes and offsets (15.23 ns) and the workload's traffic at seeds 1 to 8 (14.91 to 15.31 ns), reads returned in order | bench on 25da65b, transit run |
| Inbound transit | at most 16 ns | 15.49 ns, the largest over entry sizes and offsets and the workload's traffic with interrupts at seeds 1 to 8 (14.57 ns at each) | bench on 25da65b, transit run |
| Bench runs | every run passes | 18 of 18 items of the bench check; 16 of 16 runs of `tb/run.sh` | `signoff run --only design,bench,coverage,mutants` and `tb/run.sh` on 25da65b (bench of 670eeca) |
| Coverage, mutants | at their bars | pass; mutant survivors 14, 21, 22, 30 and 109 | `signoff run --only design,bench,coverage,mutants` on 670eeca |
| Cells | about 145,000 (corrected plan); size check at 290,000 | 193,585 synthesized, 189,847 after routing and repair | synthesis and final database, transit and rate pass |
| Outline, two wide by three tall | 170.10 x 255.15 um (43,401 um2), fixed at RTL freeze | the same | sign-off run, transit and rate pass |
| SLVT share | at most 28% of cells | 7.36% of 189,847 cells | `scripts/check_vt.tcl`, transit and rate pass |
| Setup at SS, every mode | no miss | +3.7 ps (func, capture), +40.7 ps (shift) | sign-off run, transit and rate pass |
| Hold at FF, every mode | no miss | +4.5 ps | sign-off run, transit and rate pass |
| Clock tree insertion and skew (requirement 7) | at most 350 and 80 ps | core 336.9 and 43.5 ps, link 317.7 and 42.4 ps at SS | `scripts/clock_tree.sh`, transit and rate pass, extracted wires |
| Clock-pin slew at TT | at most 60 ps | 55.5 ps (46.0 ps on global routing's estimate) | sign-off run, transit and rate pass |
| Signal slew | at most Liberty's 320 ps | within in every mode and corner; worst 316.3 ps at SS, 250.3 ps at FF | sign-off run, transit and rate pass |
| Controller pulses (requirement 6) | two full-width pulses per capture, no runt | pass on the final netlist | `tests/occ/run.sh`, transit and rate pass (method in `runs/pulse_report.rst`) |
| Scan shift through the 16 chains | every chain passes its pattern | pass | `scripts/scan_shift.sh`, transit and rate pass |
| Four-state reset | no control output unknown after reset | pass on the RTL and on the final netlist | `scripts/four_state.sh`, transit and rate pass |
| Global routing overflow | none | 0, with M2 at 70.63% and M3 at 72.00% | global routing, transit and rate pass |
| Detailed routing violations | none | 0 after 6 iterations | detailed routing, transit and rate pass |
| LVS (traced), DRC, IR drop, power, placement, equivalence, proof against the RTL, parasitics, macros, crossings, corners, grid, gate simulation, structure, size | pass | pass; IR drop 2.51% (17.6 mV) | sign-off run, transit and rate pass |
| Routing, constraints, exceptions, SDC, clocks | pass | pass | sign-off run, transit and rate pass |

Open items stand in `signoff/pending`, each with its figure and cause. The synthesized design is 3.7 times the
planned 50,000 cells, which makes the die larger than the plan's 113 x 170 um. NUM_TAGS stays at 32
(specification, Floorplan).

Known weaknesses, found by the runs and checks so far:

- The hand-off views of the transit and rate pass (`make views`) pass all eight checks, which now compare each clocked
  port's rising and falling edges one by one, and `scripts/test_check_views.sh` catches all six damaged views on
  copies of them (integration guide, How the views were checked). The models' setup arcs of latency-free input
  bounds are calibrated to flat timing, so for those arcs the check confirms its own calibration rather than
  comparing independently.
- Clock-pin slew at TT is 55.5 ps at sign-off against the 60 ps limit, while global routing's estimate read
  46.0 ps. In the repair pass's second route the two were 50.4 and 48.1 ps, and in the release pass 58.7 and
  47.6 ps, so the estimate is not a safe guard.
- Global routing's clock round first acted in the pin hold pass (20 clock pins over 50 ps at TT, one leaf driver
  split) and stopped the stage twice: the router crashed on the twin's net made before the incremental route,
  and then timing repair stopped with EST-0104 on the database that the round had edited. The round now edits
  inside the incremental route (commit a7d8df3), and timing repair runs in a new session that routes the
  database again (commit 45ad23a), which costs one more global route.
- Global routing repairs hold after its slew repair, so its delay cells get no slew repair there. One of them,
  on a 72 um wire to an input buffer, was 401.9 ps at FF until the ECO stage made it SL. The worst signal slew
  at sign-off is 316.3 ps at SS, on `input653/A`, 3.7 ps under the limit.
- Setup at SS is +3.7 ps and hold at FF +4.5 ps at sign-off, so the route has little margin. From global routing
  to the routed extraction core setup fell by 42.5 ps in the transit and rate pass (from -17.5 to -60.0 ps, which
  38 flavour swaps mended), by 0.1 ps in the repair pass's second route and by about 28 ps in the slew margin
  pass. Global routing's hold rounds took core setup from its 25 ps margin to -17.5 ps in this pass.
- The placement stage's repair can leave nets of 80 to 100 loads on one buffer (the slew misses before the load split; the
  worst setup path of the repair pass's second start at global routing passes buffers of 24 and 38 loads). The 40% slew margin at placement rests on net22909's ratio
  of 1.66 between the placement estimate and sign-off's extraction. It buys buffers (1,245 in 217 nets at
  placement, against 629 in 59) that most nets do not need, and still missed net17860, whose ratio is 2.57. A
  fanout limit, the usual remedy, splits nets behind BUFx2 drivers in this OpenROAD and was not usable.
- Detailed routing peaks at 47.8 GB at eight threads on this 47 GB machine and needs swap; nothing large can run
  beside it. In the slew margin pass it took 2 hours 56 minutes, the first two iterations swapping (54 and 59
  minutes), against 1 hour 18 minutes for all seven in the release pass. Two starts of the release pass's flow
  gave slightly different detailed routes (52,393 and 52,806 violations after the first iteration); two starts of
  the slew margin pass gave the same counts for as far as the first ran. The repair pass's two routes took
  1 hour 32 minutes and 1 hour 44 minutes.
- The ECO stage cannot add cells. Every incremental detailed route tried on this block outgrew the machine: the
  load split trial's five routes (`runs/split_trial.rst`) grew by about 2 GB a minute through their first
  iteration, whether the other nets kept their guides, lost them or were marked FIXED. A routed design that needs
  new cells therefore goes back to global routing.
- The runs that catch the scheduler's note-merge and the completion unit's second-half mutants depend on timing
  and order, and were tried at seeds 1 and 2 only; the sign-off runs seed 1.
- The bench cannot apply exactly 159 ns to every read: the interface never interleaves the beats of two reads,
  and the engine issues reads on consecutive cycles, so no order of whole reads keeps more than 1,292 of the
  workload's 1,600 deadlines (`runs/rate_redesign.rst`). The workload prints the smallest, mean and largest
  latency to the last beat.
- The queues18 run gives 93.70% outbound and 90.59% inbound on dd5e8df (87.78% and 91.04% on dbc1dbf, with twelve
  descriptor tags). Its cycle account on dbc1dbf (`runs/queues18_trace.rst`) shows that each line read holds a
  descriptor tag 184.3 ns, and that ten of its 18 queues hold no note and take through the state table stage in
  about 7 cycles. The inbound drop with sixteen tags was not traced, and the monitor is not committed.
- The tree stage sizes the clock drivers on placement wires, and global routing's round only mends pins that its
  routed estimate shows over 50 ps (see above).
- The flow's sessions with both corners read the FF RVT XOR, XNOR and half-adder cells from a newer library
  whose timing groups do not match the SS one (STA-1111), so the flow's own FF hold on those cells may be off.
  Sign-off times each corner alone.
- The transit run fails when its workload part gives more than 16 ns either way at a seed, or a beat of its
  reorder case waits more than 16 ns. Its sweep over entry sizes is only printed, so only the goals catch a
  transit above the limit there. Outbound transit holds only while the fabric returns reads in the order of
  their requests: beats behind a read returned late wait for it. The reorder case returns reads out of order on
  one queue, one entry at a time, and no run does so under full traffic.
- The pin hold lets a descriptor line read through because the fabric presents every beat of a read before any
  other. A fabric that presented a line beat and then another read's data beat would have that data beat taken
  in during a hold. No bench breaks that rule, so nothing checks the engine's behaviour there.
- The transit run's seeds start at a fixed phase of the core and link clocks, and the workload run's do not, so a
  seed of one run is not the same traffic as that seed of the other.
- The tag tracker's unit bench bounds the hold at 18 rows, so it would not notice a hold that is off by a row.
  The registered hold of 9a21bfb was compared cycle by cycle with the combinational one in every bench run by a
  check that is not committed.
- Without the four extra descriptor tags the record slots alone gave 16.45 ns inbound at seed 1 of the transit
  run's shorter workload part, where a monitor showed the drain idle with a row ready for four cycles. The cause
  was not found (`runs/inbound_transit_rate.rst`).
- The read pacing counts 25 bytes a core cycle, so it holds the link rate only with each clock at its listed
  frequency.
- Once the scheduler reads ahead only lines that the fetcher does not hold, no top-level run sends a stale line
  to the fetcher, so its check of each returned entry against the fetch cursor is not exercised on its own.
  A trial without the scheduler's check on takes that pass through its stage fired the fetcher's assertion in the
  `queues18` run.
- The mutant check leaves a survivor in the fetcher's row keep (`place_row < line_slot[q]` stuck at 1), which is
  equivalent to the RTL. `make formal` proves by k-induction that the RTL and the mutant, given the same inputs,
  give the same outputs and prefetch memory pins in every cycle after a reset, for any inputs (about 23 minutes,
  outside CI). The proof takes both prefetch buffers to hold the same words after reset. It fails with a
  counterexample at the fourth cycle when `place_row >= line_slot[q]` is stuck at 1 instead. The sign-off's own
  analysis of the mutant does not finish, so its check still counts it as a survivor.
- The reset_link run failed at seeds 3 and 4 once the return hold moved the link reset against inbound placement:
  the bench's model expected at most one cut entry per queue, where the engine had taken a second, empty entry
  ahead. The model now accepts later cut entries closed empty with RESET (passes at seeds 1 to 12). Its check
  that such an entry holds no byte fails reset_link at seed 12 when the completion unit rewrites a held inbound
  status word as RESET at the link flush (`tb/test_cut_check.sh` applies that fault from `tests/cases/cut_check/`
  to a copy of the RTL). On the RTL of 25da65b seeds 12, 15, 23, 36, 38 and 40 of 1 to 40 hold such a word at
  the flush, and on that of fbb12c4 only seed 5 of 1 to 12 did, so a change that moves the link reset's phase
  needs the seed chosen again. No fault in the drain's own flush handling was found that reaches
  the check, because the drain holds no bytes of a later entry at the flush.
- Run one seed a process, the workload gives 94.94% outbound at the lowest of seeds 1 to 8 on dd5e8df, against
  95.33% in the eight-seed run that the sign-off reads (see the weakness on seed phases below).
- The workload_first_beat run's lowest outbound rate fell from 95.26% on dbc1dbf to 94.53% on dd5e8df. Not traced.
- The `reset_core` case whose credit comes 2 ns after the release fails on the old RTL only where the credit
  falls after the core flush, which depends on the clocks' phase.
- In the workload's eight-seed run every seed after the first starts at another phase of the clocks and the
  fabric model, so its figure differs from a one-seed run of the same seed.
- The load split copies only buffers and inverters, so 11 nets of 49 to 68 inputs driven by flip-flops stay whole
  in the transit and rate pass. No routed pin there is over the limit, but nothing in the flow bounds those
  nets, and a buffer's net of 63 inputs (net20382) came out at 351.4 ps in the first route.
- The pulse check is zero-delay and probes the controllers' outputs, not the tree leaves.
- The four-state run drives no traffic, so only four register reads check buses under their valid. On the RTL it
  runs on a copy whose initialized automatic variables are rewritten for Icarus.
- No run sets INBOUND in the middle of an outbound frame, and no run shows the outbound full-rate condition
  (five queues, latency within tolerance); every rate run is at 159 ns.
- Coverage of the per-queue frame ends relies on seed 1 of the small and collide runs leaving every queue free.
- The eight unit benches in `tests/unit/` run only in Verilator, which is two-state, because Icarus rejects
  them.
- The bench's shift check on a netlist rests on the chains: a netlist whose every `scan_out` stays constant looks
  like the RTL, and then only the functional checks run. The claim that each domain took the scan clock rests on
  the stitch script's rule that no chain crosses one.
- Synthesis finds the registers that it would merge from a trial synthesis of a flat copy without ABC or flop
  mapping, so a merge made only later in the flow would be missed.
- The rtl check's undecided points (712 of 98,239 compare points in the transit and rate pass)
  rest on 20,000 random cycles, not on a proof.
- The power grid's via stacks give most of the DRC deck's markers (64,629 in 18 rules that stock blocks break,
  which the check does not judge, in 94 of 468 windows, in the transit and rate pass).
- The ECO's hold and slew swaps are kept by slack totals and counts from the flow's own timing, which does not
  include via resistance as sign-off's extraction does.
- The clock tree check gives insertion without OCV derates.
- The timing models' clock tree arcs of `ahb_hclk` (158.3 to 175.5 ps at SS) are 15 to 20 ps under the fabric
  clock's register arrivals in sign-off's timing (mean 185.6 ps), while those of `core_pll_clk` agree within
  about 2 ps. A top balanced to the models' arcs would clock its fabric side that much early. The cause was not
  traced.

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
| `make formal` | the equivalence proof of the fetcher's row keep survivor (`tests/formal/run.sh`) |
| `tb/run.sh [RUN ...]` | builds the testbench and runs all seventeen runs or the named ones |
| `tb/test_cut_check.sh` | runs reset_link on a copy of the RTL with a completion fault (`tests/cases/cut_check/`) and requires the model's cut-entry check to fail it |
| `tests/occ/run.sh` | the clock controller pulse simulation (requirement 6); `tests/occ/pulse_report.py` writes `runs/pulse_report.rst` from the final netlist |
| `scripts/latency_report.py` | writes `runs/latency_report.rst` from the workload and transit logs |
| `scripts/worst_paths.py` | writes the worst setup path at SS and hold path at FF of each mode from a sign-off run's timing reports (`runs/release_pass_worst_paths.txt`) |
| `scripts/exceptions.sh` | counts the endpoints under each timing exception in every mode on `build/qde/10_final.odb` and writes `doc/exceptions.rst` |

`build/` is not part of the repository. Every result is rebuilt from the committed files.
