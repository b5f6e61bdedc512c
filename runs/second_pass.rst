Second routed pass of the frozen RTL
====================================

This pass takes the frozen RTL (commit 75a0d89) through the flow again with
the changes that the sign-off run of the first routed pass
(``frozen_pass.rst``) called for. It was run as ``make
build/qde/09_2_groute.odb NUM_CORES=8`` from a build folder that held only the
synthesized netlist, which came from a ``make synth`` with the same inputs.
Slack is at SS and FF with 5% OCV and the specification's uncertainty.

Cause and fix
-------------

- The sign-off rtl check left 6,164 registers unproved because 1,640 RTL
  registers had no partner in the netlist. Yosys's memory passes had packed
  the words of small register arrays into wide ones (``odd_state [64]`` of 9
  bits became two words of 288 bits), so their flops were named after the
  wide words, and FSM recoding added state bits that the RTL lacks. A hook at
  the start of synthesis (``flow/synth_canonicalize.tcl``) now maps every
  array that becomes flops anyway before those passes run, and ``-nofsm``
  keeps the RTL's state encodings. Synthesis gives 141,543 cells (142,127
  before). A sign-off rtl run on this netlist at the floorplan stage still
  leaves 356 RTL registers and 194 netlist registers without partner, so the
  check still fails there.
- The final netlist failed the bench's registers run in gate simulation. The
  cause was the bench, not the design (``gate_registers.rst``), and the bench
  now holds its host fabric model in test mode.
- Output hold of ``ahb_hrdata`` in shift missed by 36.5 ps at FF. The shift
  constraints hold the functional outputs to the scan clock's mean arrival,
  and the fabric's registers are clocked earlier than that. The flow timed
  only the functional budgets, so it never saw the miss. The scan-clock
  budgets of the functional ports now sit in ``constraints/qde_shift_budgets.sdc``,
  which the shift mode and the flow both read.
- Setup in func missed by 73.9 ps at SS on the static scan inputs, whose
  bound (1 ns) was shorter than the chain heads' shift hold delay cells
  (1.06 ns at SS). They are now bounded by two core periods.
- The clock tree stage is the one measured at the end of the first routed
  pass. It now also upsizes a tree buffer whose clock pins see more than
  65 ps of slew at SS, toward sign-off's 60 ps at TT.
- The timing ECO on extracted wires (``flow/eco.tcl``) is now in the chain
  to the GDS.

The power grid's via stacks give most of the deck's markers, in the via
enclosure rules V2.M3.AUX.2, V4.M5.AUX.2 and V6.M7.AUX.2. Sign-off counts
these among the rules that stock blocks break, and its drc check passed, so
the grid is unchanged. In a trial on the power stage's database, M5 straps of
0.216 um, M7 straps of 0.288 um at 5.4 um and rail stacks with split M3
landings removed those three rules' markers from five test windows, but
doubled the V5.M6.AUX.2 markers and narrowed M5 and M7 for signal routing.

Placement and clock trees
-------------------------

After placement and repair, with ideal clocks:

::

   SS  core_clk  worst setup slack     -9.4 ps, TNS      -21.9 ps, worst hold slack    31.5 ps
   SS  link_clk  worst setup slack     11.3 ps, TNS        0.0 ps, worst hold slack    12.8 ps
   SS  fab_clk   worst setup slack    733.3 ps, TNS        0.0 ps, worst hold slack    40.8 ps

The tree builder created 486 clock buffers below the three controllers, and
the stage gave each of the 18 memory clock pins its own buffer. No clock
pin had more than 65 ps of slew at SS with estimated wires, so no tree buffer
was upsized. Before repair, hold missed by up to 438 ps on the scan clock: the
chain heads against the tester's pin edge, and now also the functional ports
against the scan clock's mean arrival. Repair added 3,219 hold buffers
(1,377 in the first routed pass) and left:

::

   SS  core_clk  worst setup slack      3.9 ps, TNS        0.0 ps, worst hold slack    27.2 ps
   SS  link_clk  worst setup slack     21.5 ps, TNS        0.0 ps, worst hold slack    30.5 ps
   FF  core_clk  worst setup slack    257.9 ps, TNS        0.0 ps, worst hold slack    10.0 ps
   FF  link_clk  worst setup slack    445.2 ps, TNS        0.0 ps, worst hold slack     7.0 ps
   FF  fab_clk   worst setup slack    879.6 ps, TNS        0.0 ps, worst hold slack    10.1 ps
   FF  scan_clk  worst setup slack    418.0 ps, TNS        0.0 ps, worst hold slack     9.7 ps

Global routing
--------------

Global routing has no overflow, with 1,174,355 um of wire (1,171,329 um in
the first routed pass):

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              524976        298074           56.78%             0 /  0 /  0
   M3              928578        561366           60.45%             0 /  0 /  0
   M4             1165650        282100           24.20%             0 /  0 /  0
   M5             1173462        322073           27.45%             0 /  0 /  0
   M6              805532         59698            7.41%             0 /  0 /  0
   M7              814019         23413            2.88%             0 /  0 /  0

With the routed wires core setup fell to -51.9 ps (TNS -3,308.9 ps). Repair
resized 135 cells and added 478 hold buffers, and left:

::

   SS  core_clk  worst setup slack      5.8 ps, TNS        0.0 ps, worst hold slack    29.0 ps
   SS  link_clk  worst setup slack     15.9 ps, TNS        0.0 ps, worst hold slack    28.6 ps
   SS  fab_clk   worst setup slack    739.1 ps, TNS        0.0 ps, worst hold slack    34.3 ps
   FF  core_clk  worst setup slack    239.3 ps, TNS        0.0 ps, worst hold slack     6.0 ps
   FF  link_clk  worst setup slack    414.9 ps, TNS        0.0 ps, worst hold slack    10.0 ps
   FF  fab_clk   worst setup slack    875.1 ps, TNS        0.0 ps, worst hold slack    10.2 ps

The first routed pass ended global routing with +4.0 ps of setup and -2.2 ps
of hold on ``core_clk``.

Detailed routing
----------------

``make gds NUM_CORES=8`` then ran detailed routing. It converged to no
violations in 2 hours 35 minutes, at a peak of 43.1 GB:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it, this pass
     - First routed pass
   * - 0
     - 35,113
     - 35,291
   * - 1
     - 3,146
     - 3,138
   * - 2
     - 1,593
     - 1,597
   * - 3
     - 37
     - 28
   * - 4 to 6 (guide and stubborn tiles)
     - 2, 2, 0
     - 1, 1, 0

The routed design has 896,687 um of wire (891,611 um in the first routed
pass) and 1,454,058 vias. A first start of this stage beside the end of the
first pass's sign-off run was stopped after 8 minutes, when free memory fell
to 3 GB.

ECO stage
---------

The ECO stage extracted the routed design and found:

::

   SS  core_clk  worst setup slack    -26.3 ps, TNS      -46.1 ps, worst hold slack     9.2 ps
   SS  link_clk  worst setup slack     66.9 ps, TNS        0.0 ps, worst hold slack    -1.0 ps
   FF  core_clk  worst setup slack    235.4 ps, TNS        0.0 ps, worst hold slack   -14.7 ps
   FF  link_clk  worst setup slack    440.0 ps, TNS        0.0 ps, worst hold slack    -7.8 ps

Setup on extracted wires is 32 ps worse than global routing's estimate, on the
inbound drain's ``placed_data`` paths. The hold misses are scan shift paths,
each a register's ``QN`` wired straight to the next register's ``SI``, where
the capturing register's clock arrives up to 55 ps after the launching one's,
and one input port, ``lnk_rx_ecc[5]``.

The stage as first written (flow of commit 53dbfc3) resized 39 cells, added
hold buffers and routed the 84 changed nets again with an incremental
detailed route. That route grew to 43.4 GB by a fifth of its first pass and
was stopped by the machine's 47 GB, in two starts (the first beside a sign-off
rtl run). No ECO route of this block has completed.

The stage now changes cells only between their threshold flavours (commit
79e32d7). The flavours' abstracts differ in the implant layers alone, so
every routed wire stays valid and nothing is routed again:

- Setup: the resizer's flavour swap alone, with a margin of 2 ps.
- Hold: each failing path's cells go one flavour slower, the capturing
  register excluded, and the clock buffers of the launching and capturing
  registers are tried one flavour slower and faster. A swap is kept only where
  the endpoint's hold slack grows and neither slack total gets worse.
- The deciding session lists the swaps (``reports/09_4_swaps.txt``) and
  stops on any other change. With the resizer and the global router started,
  its database loses the wires of some nets of the swapped cells, so a plain
  session (``flow/eco_apply.tcl``) applies the list to the routed database
  and checks that every net is still routed. ``scripts/test_eco_guard.sh``
  shows both guards stopping on a drive-strength swap, an added or removed
  cell and malformed lists; CI runs it on the placed database.

It swapped 25 cells: 7 for setup (four ``AND2x2`` R to SL, a ``BUFx5``, a
``BUFx2`` and the ``SDFHx4`` that launches the worst path, L to SL), and 18
for hold (17 launching ``SDFHx1`` L to R, and the input buffer of
``lnk_rx_ecc[5]`` L to R). No clock buffer swap was kept. On the loaded
extraction it left:

::

   SS  core_clk  worst setup slack      7.3 ps, TNS        0.0 ps, worst hold slack    23.5 ps
   SS  link_clk  worst setup slack     66.9 ps, TNS        0.0 ps, worst hold slack     8.3 ps
   SS  fab_clk   worst setup slack    752.3 ps, TNS        0.0 ps, worst hold slack    34.4 ps
   SS  scan_clk  worst setup slack     66.9 ps, TNS        0.0 ps, worst hold slack    13.8 ps
   FF  core_clk  worst setup slack    235.4 ps, TNS        0.0 ps, worst hold slack    -7.0 ps
   FF  link_clk  worst setup slack    440.0 ps, TNS        0.0 ps, worst hold slack    -3.9 ps
   FF  fab_clk   worst setup slack    878.8 ps, TNS        0.0 ps, worst hold slack     9.5 ps
   FF  scan_clk  worst setup slack    440.0 ps, TNS        0.0 ps, worst hold slack    -7.0 ps

Two hold misses are left, which a flavour swap cannot mend: the scan path
from ``u_host.hst_wr_data[226]`` to ``u_host.hst_wr_data[224]``'s ``SI``
(-7.0 ps, already launched by an R register; an R capturing register has a
longer hold time and made it -9.3 ps in a trial) and ``lnk_rx_ecc[5]`` to
``u_link_rx.rx_ecc[5]`` (-3.9 ps). Each needs a delay cell, and so a routed
net.

Fill and GDS
------------

``make signoff NUM_CORES=8 SIGNOFF_CORES=12``, started on commit 79e32d7, ran
the ECO stage (16 minutes), the final stage (fill, netlist, extraction; 3
minutes) and the GDS (2 minutes), and then the sign-off run and the project's
checks, on commit 72d9a5e, which adds only the guard's test. The build folder
held the second pass's databases through detailed routing.

Sign-off run
------------

``signoff run signoff/qde.toml -j 12 --record`` took 2 hours 46 minutes. Its
verdict is SIGNOFF FAIL: 22 checks pass, 4 fail (gatesim, slack, clocks,
electrical), 2 are open (rtl, goals) and 6 have nothing to judge. Its
figures are in ``signoff.csv``, and its worst paths in
``second_pass_worst_paths.txt``. The run read the pending list of its own
commit, which still held the first routed pass's rows.

- Setup passes in every mode at SS (worst +7.3 ps, on the inbound drain's
  ``placed_data`` paths), and output hold in shift passes. The rows for the
  first pass's setup and output hold misses now fail only as rows under which
  nothing fails.
- Hold at FF misses by 7.0 ps on one endpoint in func, shift and capture:
  ``u_host.hst_wr_data[226]`` (``QN``) to ``u_host.hst_wr_data[224]``
  (``SI``), the same figure as the ECO stage's own timing. The input port
  ``lnk_rx_ecc[5]``, at -3.9 ps in the flow's timing, does not miss here.
- Electrical: 23 pins over the 320 ps slew limit at FF, up to 324.4 ps, all
  loads of one net of 51 pins driven by an ``INVx8`` (``_198872_``). It was
  315 ps at SS.
- Clocks: clock-pin slew at TT reaches 115.8 ps against 60 ps on 299 of 23,328
  pins (worst ``u_entry_fifo.storage[25][13]``). The first routed pass had
  140.2 ps on 60 pins. The tree stage upsizes buffers only by the slew of
  estimated wires at SS, and after routing that no longer holds.
- rtl: 4,283 of 23,712 register next states and 65 of 1,381 memory inputs are
  not proved, with 328 RTL registers and 166 netlist registers without a
  partner, because this synthesis does not keep the registers that it merges.
  Main's synthesis passes this check at the floorplan (``rtl_proof.rst``).
- gatesim passes all 24 runs on the final netlist, so the row for the first
  pass's registers run fails only as a row under which nothing fails.
- DRC passes, with 52,467 markers in 94 of 468 windows, all in 16 rules that
  stock blocks break too. LVS (traced), routing, grid, IR drop, power,
  placement, corners, crossings, equivalence, coverage and mutants pass.
- Goals: outbound 89.70% and inbound 71.90% of full rate, as before.

The project's checks ran on the same final database beside the sign-off run,
and all seven pass: floorplan and scan (51 items), SLVT share 5.94% of 140,780
cells, clock trees (core 321.3 ps of insertion and 40.1 ps of skew, link 302.7
and 40.1 ps, at SS in func and capture), controller pulses (1,188 pulses),
four-state reset on the RTL and the final netlist, and the scan shift through
all 16 chains (longest 1,574 registers).

Trials after the run
--------------------

- Slew by flavour swap: on the final database and its extraction, a slew step
  added to the ECO swapped the ``INVx8`` to SL and left 6 pins over the limit,
  since SL is the fastest flavour. Global routing's repair now keeps slew 10%
  under the limit, and the ECO keeps the step (commit 437303c); neither has
  yet run in a pass.
- ECO route: a session on the ECO database let the resizer add hold buffers
  (3, on the two remaining misses), held every other routed net (141,904) as
  special wiring with its guides cleared, and ran the detailed router
  (``eco_route_trial.tcl``). The router first stopped in writing back access
  points, until every instance's and master's access points were cleared
  ahead of it; its write-back then also removed the wires of all held nets,
  so each held wire is now copied aside before the route and put back after
  it. In that form the session took 13 minutes at a peak of 9.9 GB (43 GB for
  the incremental route): the router routed the 6 changed nets with no
  violation, every net was routed afterwards, and on a new extraction setup
  at SS was +7.3 ps and hold at FF +2.2 ps on ``core_clk`` and +3.7 ps on
  ``link_clk``. Its database has not been judged by sign-off, and the method
  is not yet a flow stage.

Not yet run
-----------

The ECO route is not yet a flow stage. The second pass's synthesis is not the
one on main, so the next pass, with main's synthesis and RTL, is needed for
the rtl check.
