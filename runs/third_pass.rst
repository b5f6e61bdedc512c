Third routed pass: main's synthesis and RTL
===========================================

This pass takes the RTL of commit 11447be through main's synthesis, which
keeps register arrays under their names and the registers that it would
merge, so that the rtl check can pass on a final database
(``rtl_proof.rst``). Its first start ran in a build folder of its own, with
four threads from the scan stage to global routing; the rebuild below used
eight threads throughout. The
stages through the power grid are those that the rtl check judged. Global
routing ran twice: first with the flow of commit 1231de2, then with the slew
margin of commit 437303c, which alone changed its inputs; the figures below
are from the second. Slack is at SS and FF with 5% OCV and the
specification's uncertainty.

Synthesis gives 143,095 cells. After placement, with ideal clocks, core setup
was -19.0 ps (TNS -331.0 ps).

After the clock trees and repair, with 1,425 hold buffers (3,219 in the
second pass):

::

   SS  core_clk  worst setup slack      2.9 ps, TNS        0.0 ps, worst hold slack    29.1 ps
   SS  link_clk  worst setup slack    151.2 ps, TNS        0.0 ps, worst hold slack    32.4 ps
   FF  core_clk  worst setup slack    230.4 ps, TNS        0.0 ps, worst hold slack    10.0 ps
   FF  link_clk  worst setup slack    513.7 ps, TNS        0.0 ps, worst hold slack     8.1 ps

Global routing has no overflow, with 1,183,097 um of wire (M2 at 57.2% and M3
at 60.5% of their resources). With the routed wires core setup fell to
-45.5 ps (TNS -4,570.2 ps). Repair with slew held 10% under its limit
buffered 5 nets, then resized 91 cells (75 by flavour) and added 409 hold
buffers, and left:

::

   SS  core_clk  worst setup slack      5.0 ps, TNS        0.0 ps, worst hold slack    30.4 ps
   SS  link_clk  worst setup slack    120.1 ps, TNS        0.0 ps, worst hold slack    33.0 ps
   SS  fab_clk   worst setup slack    703.8 ps, TNS        0.0 ps, worst hold slack    35.4 ps
   FF  core_clk  worst setup slack    196.4 ps, TNS        0.0 ps, worst hold slack     4.8 ps
   FF  link_clk  worst setup slack    505.2 ps, TNS        0.0 ps, worst hold slack    10.3 ps
   FF  fab_clk   worst setup slack    859.5 ps, TNS        0.0 ps, worst hold slack    10.0 ps

Rebuilt from an empty build folder
----------------------------------

The build folder of the first start was lost with its machine. ``make route
NUM_CORES=8`` on commit 347ecde rebuilt the pass from an empty folder, with
eight threads from synthesis on. Every figure above came out the same:
143,095 cells, -19.0 ps of setup after placement, and the same slack after the
tree and after global routing, to the tenth of a picosecond. The stages before
detailed routing took 38 minutes.

Detailed routing
----------------

Detailed routing converged to no violations in 1 hour 4 minutes at eight
threads, at a peak of 42.5 GB, with nothing else running on the machine:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Minutes
   * - 0
     - 34,748
     - 22.6
   * - 1
     - 3,155
     - 24.5
   * - 2
     - 1,477
     - 10.9
   * - 3
     - 43
     - 3.9
   * - 4 to 6 (guide and stubborn tiles)
     - 10, 10, 0
     - 1.6

The routed design has 902,343 um of wire and 1,462,756 vias.

ECO stage
---------

The ECO stage as it stood (commit 5f28498) stopped at its first hold round
with STA-2200: the endpoint ``u_fetch.u_prefetch.u_macro/wd_in[29]`` is a bit
of a memory's bus pin, which the stage looked up with its brackets escaped.
Commit 270648f looks such a name up by its plain path.

On the routed wires the ECO stage found setup at SS of -17.3 ps (TNS -47.0 ps)
and hold at FF of -20.8 ps on ``core_clk``. It swapped 73 cells to another
flavour: the resizer's setup swaps on 11 failing endpoints, then 62 hold
swaps, and no slew swap, since no pin was over its limit. It left:

::

   SS  core_clk  worst setup slack      3.7 ps, TNS        0.0 ps, worst hold slack    13.5 ps
   SS  link_clk  worst setup slack    152.4 ps, TNS        0.0 ps, worst hold slack    26.0 ps
   FF  core_clk  worst setup slack    201.8 ps, TNS        0.0 ps, worst hold slack   -12.8 ps
   FF  link_clk  worst setup slack    497.6 ps, TNS        0.0 ps, worst hold slack     3.0 ps

ECO route
---------

The ECO route stage ran here for the first time. Its first start stopped on
EST-0104 at the hold repair, since the clock splits had changed nets after
the placement estimate; commit aeb17e1 makes the splits before the estimate
and the extraction are loaded.

At TT, 27 leaf nets had a clock pin over 54 ps (the worst 111.7 ps, on
``clknet_leaf_5_core_clk``). The stage made 30 copies of their drivers and
moved 584 loads to them. With the new nets on placement estimates, the splits
took setup at SS to -6.1 ps (TNS -13.4 ps) and hold at FF to -38.5 ps: the
moved registers' clock now arrives earlier than their neighbours'. The hold
repair added 188 buffers and left, on the same estimates:

::

   SS  core_clk  worst setup slack     -6.1 ps, TNS      -13.4 ps, worst hold slack    17.4 ps
   SS  link_clk  worst setup slack    152.4 ps, TNS        0.0 ps, worst hold slack    26.0 ps
   FF  core_clk  worst setup slack    201.6 ps, TNS        0.0 ps, worst hold slack     3.1 ps
   FF  link_clk  worst setup slack    497.6 ps, TNS        0.0 ps, worst hold slack     3.1 ps

The stage does not repair setup. Legalization moved only the 218 new cells
(at most 9.9 um). The router then routed the 454 changed nets (6,067 um of
wire) with 143,056 nets held, in 26 minutes at a peak of 33.3 GB; the whole
stage took 35 minutes. It ended with one violation that 45 iterations could
not clear: a short on M2 at (23.54, 132.34) between the held signal net
``_018777_`` and the new leaf net ``clknet_leaf_68_core_clk_split1``, which a
held wire cannot give way to. The final database therefore has one short.

Fill, GDS and project checks
----------------------------

``make gds NUM_CORES=8`` on commit aeb17e1 ran the ECO, the ECO route, the
final stage and the GDS (15:57 to 17:01, with the two failed starts above).
``make signoff NUM_CORES=8 SIGNOFF_CORES=12`` then ran the sign-off command
and the project's checks on that build. All seven project checks pass:
floorplan and scan (51 items), SLVT share 6.58% of 142,369 cells, clock
trees, controller pulses, four-state reset on the RTL and the final netlist,
and the scan shift through all 16 chains.

Sign-off run
------------

``signoff run signoff/qde.toml -j 12 --record`` read the pending list of
commit aeb17e1, which still held the second pass's rows.

- rtl: the final netlist matches the RTL. Every check item passes; 711 of
  73,260 compare points rest on 20,000 random cycles. The check fails only on
  the two rows for the second pass's unproved registers and memory inputs,
  under which nothing fails now.
- Setup passes in every mode and corner (worst +2.0 ps at SS in func and
  capture, ``u_in_drain.slot_head[0]`` to ``u_in_drain.placed_data[9]``).
- Hold at FF misses by 10.3 ps on 10 endpoints in func and capture and 12 in
  shift, all scan paths from a register's ``QN`` to the next one's ``SI``; the
  worst is ``u_completion.out_desc[14][21]`` to ``u_completion.out_desc[24][21]``
  (``third_pass_worst_paths.txt``). Hold at TT misses by 0.2 ps on the same
  path in func. The capturing register's leaf buffer, ``clkbuf_leaf_138``,
  hangs on ``clknet_5_22_0_core_clk``, which the ECO route routed again because
  a leaf copy, ``clkbuf_leaf_113_core_clk_split1``, was added to it; the hold
  repair had timed that net on its placement estimate (+3.1 ps at FF) and the
  extraction of its routed wire makes the capture clock arrive later.
- Electrical passes: no pin is over its slew limit at any corner. The check
  fails only on the second pass's slew row.
- Clocks: clock-pin slew at TT reaches 88.8 ps against 60 ps on 21 of 23,494
  pins (worst ``u_link_rx.wr_data[31]``), from 115.8 ps on 299 pins in the
  second pass.
- LVS (traced) finds the one short of the ECO route, ``_018777_`` to
  ``clknet_leaf_68_core_clk_split1``.
- Routing: besides that short, the technology LEF's rules fail 63 times: 16
  corner-to-corner spacings on M2, 39 on M3 and 1 on M4, and 7 end-of-line
  violations on M2 and M3. Detailed routing had ended with none, and the
  second pass, which had no ECO route, passed this check, so they most likely
  come from the ECO route, whose router saw the held wires as special wiring.
  Which of the nets involved it routed has not been traced.
- DRC: 7 markers of M2.S.6 and 6 of M3.S.6 (corner-to-corner spacing of 20
  nm), rules that the second pass's GDS did not break and that stock blocks
  do not break; one M2 marker lies within 60 nm of a wire of
  ``clknet_leaf_288_core_clk_split1``, a net of the ECO route. Their cause has not been traced further. 51,890
  markers lie in 17 rules that stock blocks break too, which the check does
  not judge.
- gatesim (24 runs on the final netlist), equiv, structure, crossings, grid,
  IR drop, power, placement, macros, parasitics, corners, sdc, constrained,
  exceptions, size, bench, coverage and mutants pass.
- Goals: outbound 89.70% and inbound 71.90% of full rate, as before.

The run's verdict is SIGNOFF FAIL after 1 hour 49 minutes: 20 checks pass;
routing, drc, lvs and slack fail; clocks and goals are open; rtl and
electrical fail only on the second pass's rows under which nothing fails,
which the pending list on main no longer holds. The figures are in
``signoff.csv``.

Findings for the next pass
--------------------------

- The rtl check now passes on a final database, and setup and slew pass at
  every corner: main's synthesis and the slew margin of global routing did
  what they were for.
- Holding every other net as special wiring keeps the ECO route within 33
  GB, but the router did not clear a short against a held wire, and the
  routing check found spacing violations that the detailed route had not
  left. A second route that lets go of a held net named in a violation was
  written and its report reader passed the guard test. Three starts beside
  the sign-off run outgrew the machine's memory (two were stopped by it, one
  by hand before it was). A fourth, after the run, reached the same short
  after the first route and let go of ``_018777_``, but the second detailed
  route's first iteration ended with the same 6,067 um of new wire as the
  first route. That suggests that the incremental global route, started by
  reconnecting one of the net's pins, gave it no guides and that it was not
  routed. That run was stopped there, and the
  second route is not in the flow.
- The hold repair of the ECO route times the nets that it changes on
  placement estimates. A leaf copy added to a trunk net reroutes that net and
  moves the arrival of every leaf under it, which the estimate missed by 13
  ps. Repair on extracted wires after the route, with the changed trunk nets
  included, is the remedy; it has not been written.
- Clock-pin slew at TT fell from 115.8 ps on 299 pins to 88.8 ps on 21. The
  worst pin is on ``clknet_leaf_70_link_clk``, whose worst pin was at 78.4 ps
  on the ECO's extraction before the split and the new route; the split does
  not yet check its own result.
