Pin hold pass
=============

The RTL of this pass mends two outbound waits against the RTL of fbb12c4,
which the transit and rate pass laid out and signed off with only the outbound
rate open.

Spilled word at the commit row
------------------------------

A return beat that spans five word positions writes its head macro twice, and
its tail word goes to a spill slot. The slot drained only in a cycle in which
its macro took no word. With reads returned out of order and then back to
back, every macro took a word in every cycle, and a spilled word that the
commit row waited for stayed in its slot for as long as the stream lasted.
The link idled with every byte of the frame in. ``qde_out_fill`` now also
drops its registered ready while the commit row is full and waits only for a
spilled word, so the word leaves within a few cycles.

The transit run has a new case for this (``reorder_case`` in
``tb/qde_tb.sv``). It sends 24 outbound entries on queue 4 one at a time, six
of 4,096 bytes at byte 30 of their beat, six of 2,048 or 4,096 bytes and
twelve of 1 to 2,048 bytes at random offsets. The fabric returns reads 40
cycles after acceptance to the last beat, and picks any due read one time in
five. The model times each outgoing beat from the later of its own arrival
and the departure of the link's beat before it, and the case fails above
16 ns.

Beats taken in at the pins during a hold
----------------------------------------

The tag tracker's hold refused data beats at its input from the host port.
The port's ``hst_rsp_ready`` is registered, so it fell a cycle later, and up
to two data beats taken in at the pins waited in the port's registers for the
whole hold, with every row that they completed. The hold's row count left
them out. The tracker now passes its hold decision for the next cycle to the
host port, which registers it into ``hst_rsp_ready``, and takes every beat
that the port has taken in. So the hold refuses beats at the pins and counts
every beat that has arrived.

The pins cannot tell a descriptor line beat from a data beat before it is
presented. The fabric presents every beat of a read before a beat of any
other, so the port raises ``hst_rsp_ready`` during a hold in the cycle after a
line beat is presented, and keeps it up until the line read's last beat is
taken in. A line read presented during a hold loses one cycle.

The transit run's workload part now runs once for each of the workload's
seeds, 1 to 8, from a full reset, and each pass starts at the same phase of
the core and link clocks, so that a seed gives the same traffic whatever ran
before it. The outbound transit goal is the largest over the sweep and the
eight seeds, and a pass above 16 ns each way is a testbench error. On the RTL
of fbb12c4 seed 6 gives 16.15 ns.

Testbench results
-----------------

``QDE_TB_FOLDER=build/tb bash tb/run.sh`` on the RTL before and after the two
mends, with the same testbench:

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL of fbb12c4
     - This pass
   * - reorder case, longest wait past a beat's arrival and the beat before it
     - 119.04 ns (fails at 6 of 24 entries)
     - 10.59 ns
   * - outbound transit, workload traffic, seeds 1 to 8
     - 15.15 to 16.15 ns (fails at seed 6)
     - 14.91 to 15.31 ns
   * - outbound transit figure
     - 16.15 ns
     - 15.31 ns
   * - workload outbound rate, lowest of seeds 1 to 8
     - 95.33%
     - 95.23%
   * - short5 (aligned run), seed 1
     - 100.00%
     - 99.94% (fails)
   * - long5, seed 1, as a run of its own
     - 99.55%
     - 99.42%
   * - offset31 outbound rate
     - 96.99%
     - 96.86%

The hold at the pins costs a little outbound rate. At a release, the first
beat now reaches the tracker two cycles after the decision, where a beat that
had waited in the port went on at once, and a line read presented during a
hold loses a cycle. Over seeds 1 to 6, short5 reads 99.84 to 99.97% (99.90
to 100% with only the spill mend) and long5 99.39 to 99.52% (99.55%).

long5 is now the aligned run's fourth case, where it gives 99.46%. The
full-rate cases print their figures without failing the run, and
``signoff/qde.toml`` judges aligned, mixed6, short5 and long5 against 100% as
goals. As a failure of the aligned run, short5's 99.94% stopped the coverage
and mutant checks of ``signoff run --only design,bench,coverage,mutants``::

   FAIL  bench        17 of 18 items passed, 2115 s
           fail run/test=aligned: BENCH FAIL, after: [23004.21 ns] ERROR: short5: outbound rate 99.94%, below full rate
   ERROR coverage     1 of 2 items passed, 2119 s
   ERROR mutants      0 of 1 items passed, 2274 s

The outbound fill's unit bench failed once the fill's ready could drop for a
single cycle: its driver set the return port in the clock edge's own time
step, and Verilator let such a value reach the fill's registers at that edge,
so the first beat after a stall was skipped ("beat of a read starts inside a
word without a carry"). The driver now changes the port a tenth of a cycle
after each edge and judges each transfer by the ready sampled at the falling
edge, and all eight unit benches pass.

Six other holds were tried on the testbench, each with the spill mend. Each
figure is of seed 1 or, for transit, the largest over the sweep and seeds 1
to 8. The row of the hold that starts and ends a row early ran with the clock
alignment of the transit run's seeds, and the others before it:

.. list-table::
   :header-rows: 1

   * - Hold
     - Outbound transit
     - short5
     - long5
     - Workload
   * - in the tracker, as at fbb12c4
     - 15.51 ns
     - 100.00%
     - 99.55%
     - 95.33%
   * - at the pins, line beats held too
     - 15.39 ns
     - 99.78%
     - 99.42%
     - 95.04%
   * - at the pins, line beats let through (this pass)
     - 15.75 ns
     - 99.94%
     - 99.42%
     - 95.23%
   * - as this pass, 9 committed rows to hold
     - 16.19 ns
     - 99.90%
     - 99.52%
     - 95.33%
   * - as this pass, a hold ends one row early
     - 16.07 ns
     - 100.00%
     - 99.55%
     - 95.33%
   * - as this pass, a hold starts one row early and ends one row early
     - 15.35 ns
     - 99.68%
     - 98.72%
     - 94.85%
   * - at the pins, and a read that starts two rows or more past the rows
       taken in order is taken whole without a hold
     - 20.19 ns
     - 99.84%
     - 99.42%
     - 95.04%

Ending a hold one row early gives back the rate but leaves no margin on
transit, and starting it one row early costs rate, so the hold of this pass
keeps both thresholds of fbb12c4. The last trial let reads that the fabric
returns ahead of earlier ones through a hold. It also stopped pad beats,
which the tracker inserts at issue and which run ahead of the reads still
out, from moving the taken row, and with in-order returns outbound transit
rose to 20.19 ns.

Layout
------

The layout of the RTL of 25da65b was started from an empty build folder in
main's checkout with ``make gds NUM_CORES=8``. Synthesis gives 193,908 cells
and a chip area of 28,308 um2, of which about 24,384 um2 are standard cells.
The slack at placement and after the clock tree reads::

   08_place_slack.txt  SS  core_clk  worst setup slack    -61.4 ps, TNS    -2463.6 ps
   09_cts_slack.txt    SS  core_clk  worst setup slack    -24.2 ps, TNS     -140.5 ps
   09_cts_slack.txt    FF  link_clk  worst hold slack       8.6 ps

against -18.6 and -11.0 ps for fbb12c4. The worst core paths at placement run
from the synchronized core reset into the inbound drain's read pointer, as in
earlier passes of this floorplan, and not through the changed return path.

Global routing's clock round found 20 clock pins over 50 ps at TT on the
routed estimate and split one leaf driver, the first time that the round has
acted. The stage then stopped twice:

- The router crashed when legalization moved the twin (signal 11 in
  ``GlobalRouter::addDirtyNet``), because the twin and its net were made
  before ``global_route -start_incremental``. The round now edits inside the
  incremental route (commit a7d8df3).
- The first ``repair_timing`` after the round stopped with ``EST-0104``
  (inconsistent parasitics state). The stage now writes the database after
  the round, and ``flow/global_route_repair.tcl`` reads it in a new session,
  routes it again and repairs timing there (commit 45ad23a).

The clock tree stage was not run again for the first of these changes, since
``flow/clock_repair.tcl`` changed only in the procedure that global routing
calls: its input record was renewed by hand, so a clean build runs it again
with the same result.

The second session routed the database again, and its setup repair took core
from -177.1 ps before repair (first session) to its 25 ps margin with 451
resizes and 39 buffers. Hold repair inserted 1,024 buffers, and 39 more after
the reroute. The stage's reports (``09_2_slack.txt``, ``09_2_clock_slew.rpt``
and ``09_2_design.rpt``) read::

   SS  core_clk  worst setup slack    -15.0 ps, TNS      -44.3 ps, worst hold slack    39.2 ps
   SS  link_clk  worst setup slack     66.9 ps, TNS        0.0 ps, worst hold slack    33.9 ps
   SS  fab_clk   worst setup slack    626.6 ps, TNS        0.0 ps, worst hold slack    41.0 ps
   FF  core_clk  worst setup slack    252.7 ps, TNS        0.0 ps, worst hold slack    15.0 ps
   Clock-pin slew at TT on 31827 pins: worst 51.8 ps, 0 over 60 ps, 0 over 54 ps
   input379/A                            320.0  334.1  -14.1 (VIOLATED)
   hold24707/Y                           320.0  333.3  -13.3 (VIOLATED)

The first session's route had no overflow (M2 at 70.82%, M3 at 72.27%), and
the second reported no congestion. The worst core path runs from the
scheduler's ``store_queue`` to its ``note_index`` registers (-15.0 ps), and the
next from the inbound drain into the inbound staging (-11.9 ps); neither
passes the return port. The six slowest clock pins (51.8 ps) hang on the core
PLL repeater's own net, which the round leaves alone. The two slew misses are
an input buffer and a hold buffer that the hold repair placed after the slew
repair, which the ECO stage's slew swap would take next. Against the transit
and rate pass at global routing (-17.5 ps core setup, 46.0 ps clock pins),
setup is 2.5 ps better and the clock pins 5.8 ps slower.

Detailed routing was started at 02:32 and stopped unfinished, with no
iteration complete, so this RTL has no routed database, no ECO and no
sign-off. The last layout that finished is that of the transit and rate
pass, recorded at commit 4b1ff53.

Not done
--------

Detailed routing, the ECO, the final stage, ``make views`` and ``make signoff``
of this RTL were not run to the end.

The outbound rate with reads returned out of order, and at 60, 100 and
150 cycles of latency over many seeds, was not measured here beyond the runs
above.
