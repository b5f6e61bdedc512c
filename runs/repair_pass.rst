Repair pass: the RTL of dbc1dbf through the flow
=================================================

The RTL of commit dbc1dbf repairs four faults seen at the ports: stale
descriptor rows, the abort beat owed after a core reset, host error reporting,
and outbound transit, which the read pacing brings within 16 ns for entries
of every size. The machine's build folder had been emptied since the load
split pass, so this pass starts from an empty build folder. It was run in a
clean clone of main at dbc1dbf as ``make place NUM_CORES=8`` and then ``make
build/qde/09_2_groute.odb NUM_CORES=8``, with the flow of the load split pass
(the load split at global routing since commit b2428c3).

Synthesis and placement
-----------------------

Synthesis gives 187,138 cells (186,092 for 0781aa4) and 23,606 um2 of
standard cells. Placement ended at 08:03, 20 minutes after synthesis, with 1,197 buffers
in 195 nets from its repair and the slack below (``reports/08_place_slack.txt``)::

   SS  core_clk  worst setup slack      2.8 ps, TNS        0.0 ps, worst hold slack    39.9 ps
   SS  link_clk  worst setup slack     93.3 ps, TNS        0.0 ps, worst hold slack    12.8 ps
   SS  fab_clk   worst setup slack    668.1 ps, TNS        0.0 ps, worst hold slack    41.2 ps
   SS  scan_clk  worst setup slack     52.0 ps, TNS        0.0 ps, worst hold slack    10.5 ps

The worst core path runs in the tag tracker, from ``u_tags.tag_busy[0]`` to
``u_tags.rec_data[15]``, in the cone of the read issue decision that the
read pacing widened by one input from a flop. The placement of 0781aa4 gave -10.6 ps core setup in the fourth
pass. The steps of CI that need a placed database passed on this one: the
floorplan check (51 of 51) and its damaged-design case, the ECO guard's
cases, and ``signoff run --early``.

Clock trees
-----------

The tree stage ended at 08:13. On the placement wires at SS, core insertion
is 348.5 ps at the most on the rising edge (378.3 ps on the falling edge) and
link insertion 338.7 ps (``reports/09_cts_latency.rpt``). Requirement 7 is
judged on extracted wires by ``scripts/clock_tree.sh``, which has not yet run
on this pass; in the slew margin pass the tree stage read 329.8 ps for core
and the extracted wires 326.2 ps. After the stage's
repairs (``reports/09_cts_slack.txt``)::

   SS  core_clk  worst setup slack      5.0 ps, TNS        0.0 ps, worst hold slack    33.6 ps
   SS  link_clk  worst setup slack     83.2 ps, TNS        0.0 ps, worst hold slack    34.6 ps
   FF  core_clk  worst setup slack    264.0 ps, TNS        0.0 ps, worst hold slack    10.1 ps
   FF  link_clk  worst setup slack    504.6 ps, TNS        0.0 ps, worst hold slack     9.2 ps

Global routing
--------------

Global routing ran from 08:13 to 08:46. The load split cut 226 nets with 263
copies of their drivers (``reports/09_2_split.rpt``), and the stage's repairs
left no pin over its slew or capacitance limit on the routed estimate
(``reports/09_2_design.rpt``), where the largest signal net has 67 inputs.
Before the repairs core setup read -126.6 ps at SS. Setup repair, with its
25 ps margin, resized 141 cells and added 8 buffers, and hold repair, with its
15 ps margin, sent 1,308 endpoints and then 49 to its two rounds.

.. list-table:: Global routing
   :header-rows: 1

   * - Figure
     - Load split pass (RTL of 0781aa4)
     - This pass (RTL of dbc1dbf)
   * - Setup at SS, core / link / fab (ps)
     - +16.8 / +67.0 / +684.4
     - +16.3 / +63.1 / +668.1
   * - Hold at FF, core / link / fab (ps)
     - +15.0 / +15.0 / +15.0
     - +12.2 / +13.0 / +15.3
   * - Cells after the stage
     - 183,113
     - 183,574
   * - Clock-pin slew at TT, worst
     - 44.9 ps
     - 46.5 ps
   * - Overflow; M2 and M3 use; wire
     - 0; 67.26% and 67.40%; 1,486,403 um
     - 0; 67.74% and 68.12%; 1,493,983 um

The worst core path runs in the scheduler, from ``u_sched.store_queue[2]``
to ``u_sched.issue_early_entry[4]``, through two buffers of 28 and 49 loads.
It passes the store stage's line read decision, to which the repair of stale
rows added one term, into the take's booking. Which cells of it that term
added has not been traced. Hold at FF ends
2.8 ps under the stage's margin, because the second round's 49 buffers were
legalized after it. In the slew margin pass hold fell by 8.2 ps from this
stage to the routed extraction, so the ECO stage may need hold swaps.

Detailed routing, the ECO and GDS
---------------------------------

With no overflow and setup within its margin, ``make gds NUM_CORES=8`` was
started on the same build folder at 08:46. Detailed routing converged in
seven iterations (52,826, 5,511, 3,720, 67, 6, 6 and 0 violations) in
1 hour 32 minutes at a peak of 47.8 GB, against 3 hours 28 minutes in the
load split pass. The first two iterations took 27 and 36 minutes and swapped
only up to about 8 GB. The routed wire is 1,140,871 um with 2,016,194 vias,
and the router's antenna check found no violation.

On the ECO stage's extraction core setup at SS fell from +16.3 ps at global
routing to -1.2 ps (TNS -1.2 ps), and hold at FF from +12.2 to +3.2 ps (core
and scan clock). One swap to SL (``u_completion.out_count[3]``) took setup to
+6.0 ps, and hold needed none::

   SS  core_clk  worst setup slack      6.0 ps, TNS        0.0 ps, worst hold slack    30.4 ps
   SS  link_clk  worst setup slack     87.9 ps, TNS        0.0 ps, worst hold slack    35.4 ps
   FF  core_clk  worst setup slack    252.0 ps, TNS        0.0 ps, worst hold slack     3.2 ps
   FF  link_clk  worst setup slack    480.4 ps, TNS        0.0 ps, worst hold slack     8.4 ps
   Slew round 1: 26 pins over their limit
   Slew swaps kept: 0, pins left over their limit: 26

The final database and the GDS were written at 10:28 and 10:30.

Slew miss on a net of 63 inputs
-------------------------------

A probe on the ECO database with the stage's own extraction (the commands of
the ECO stage's slew report, run by hand and not committed) placed all 26 pins
on one net, net20382, 63 gate inputs on one BUFx10 (``place20383``), which the
placement stage's repair had made:

::

   corner  pins over 320 ps  worst
   SS      25                _323966_/A 339.4 ps
   FF      26                _323966_/A 351.4 ps

The split cuts only nets of more than 64 inputs, because in the slew margin
pass the nets of 49 to 64 came out at most 267.3 ps. This net is one input
short of the threshold. The ECO stage tried a faster flavour of its driver and
kept none, because the slew is in the wire. The nets of 48 inputs or fewer
have come out at most 217.1 ps, so the split now cuts every net of more than
48 inputs (commit 6844afd).

Second start at global routing
------------------------------

A clean clone at 6844afd got a copy of this pass's stages up to the clock
tree and their stamps, and ``make gds NUM_CORES=8`` began there at global
routing at 10:55. The split there cut 539 nets with 576 copies of their
drivers and left 12 whole, all driven by flip-flops (SDFHx4, 50 to 63
inputs), which the split does not copy. Global routing ended at 11:22:

.. list-table:: Global routing, split above 64 and above 48 inputs
   :header-rows: 1

   * - Figure
     - Above 64 (first route)
     - Above 48
   * - Setup at SS before repair, core (ps)
     - -126.6
     - -102.9
   * - Setup at SS, core / link / fab (ps)
     - +16.3 / +63.1 / +668.1
     - +3.5 / +63.7 / +658.2
   * - Hold at FF, core / link / fab (ps)
     - +12.2 / +13.0 / +15.3
     - +11.7 / +14.3 / +15.0
   * - Cells after the stage
     - 183,574
     - 183,891
   * - Clock-pin slew at TT, worst
     - 46.5 ps
     - 48.1 ps
   * - Overflow; M2 and M3 use; wire
     - 0; 67.74% and 68.12%; 1,493,983 um
     - 0; 67.70% and 68.22%; 1,501,897 um

Setup repair stopped 21.5 ps short of its 25 ps margin. The worst core path
now runs from ``u_in_drain.rd_meta_row[1]`` to ``u_in_stage.rd_meta[11]``,
through two placement buffers of 24 and 38 loads at 130 and 159 ps of slew,
and no copy of the split lies on it. From global routing to the routed
extraction core setup fell by 17.5 ps in the first route and by 27.7 ps in
the load split pass, so this route is likely to need more than flavour swaps.
Detailed routing was started at 11:22 with no overflow and setup met on the
estimate. The machine stopped during its first iteration, with the build
folder kept.

Sign-off's electrical and slack checks on the first route
-----------------------------------------------------------

``signoff run signoff/qde.toml --only electrical,slack -j 10`` with its own
output folder, on the first route's final database at 10:41, confirmed the
stage's extraction. Its verdict is SIGNOFF FAIL, because the pending list
holds the miss at FF only::

   FAIL  electrical   8 of 15 items passed, 1235 s
         fail slew/func/SS: 25 pins over; worst _323966_/A 0.3394 ns (at most 0.32)
         fail slew/func/TT: 23 pins over; worst _323966_/A 0.3365 ns (at most 0.32)
         fail slew/func/FF: 26 pins over; worst _323966_/A 0.3514 ns (at most 0.32)
   PASS  slack        49 of 49 items passed, 1237 s
   figures: period_ns=1 setup_slack_ns=0.006021 hold_slack_ns=0.003209

Setup (+6.0 ps) and hold (+3.2 ps) thus pass in every mode and corner on
sign-off's extraction as well. The other checks, the views, the project
checks and a layout picture of the wiring were not made for this route.

Second route
------------

``make gds NUM_CORES=8`` was started again at 14:19 in the same clone and
build folder. The content stamps kept every stage up to global routing, so the
run began at detailed routing from the saved global route database. Detailed
routing converged in five iterations (52,712, 5,672, 3,866, 142 and 0
violations) in 1 hour 44 minutes at a peak of 47.8 GB; the first two took 31
and 38 minutes. The routed wire is 1,150,062 um with 2,021,500 vias, and the
router's antenna check found no violation.

On the ECO stage's extraction core setup at SS is +3.4 ps, the same as at
global routing (+3.5 ps), where the first route lost 17.5 ps. Hold at FF fell
from +11.7 to +5.7 ps. No pin is over its slew limit at SS or FF, so the stage
swapped no cell (``reports/09_4_swaps.txt`` lists none)::

   SS  core_clk  worst setup slack      3.4 ps, TNS        0.0 ps, worst hold slack    31.4 ps
   SS  link_clk  worst setup slack     98.6 ps, TNS        0.0 ps, worst hold slack    33.9 ps
   SS  fab_clk   worst setup slack    672.7 ps, TNS        0.0 ps, worst hold slack    39.4 ps
   FF  core_clk  worst setup slack    262.5 ps, TNS        0.0 ps, worst hold slack     5.7 ps
   FF  link_clk  worst setup slack    497.4 ps, TNS        0.0 ps, worst hold slack     8.4 ps
   FF  fab_clk   worst setup slack    835.3 ps, TNS        0.0 ps, worst hold slack    14.1 ps
   Slew round 1: 0 pins over their limit
   Slew swaps kept: 0, pins left over their limit: 0

The final database and the GDS were written at 16:15 and 16:17. The three
slew rows were taken off the pending list (commit 9a2cbae), since a row that
matches nothing fails sign-off.

Sign-off of the second route
----------------------------

``make signoff NUM_CORES=8 SIGNOFF_CORES=15`` ran in the same clone at commit
9a2cbae, which changes only records and the pending list against 6844afd, so
every stage was kept. It started at 16:22 and gave its verdict after
2 hours 6 minutes. The timing audits took most of it (func and capture side
by side, then shift)::

   PASS  electrical   15 of 15 items passed, 1903 s
   PASS  slack        49 of 49 items passed, 1923 s
   PASS  ir           2 of 2 items passed, 4542 s
   PASS  clocks       21 of 21 items passed, 6486 s
   PASS  routing      6 of 6 items passed, 7584 s
   OPEN  goals        4 of 7 items passed, 0 s
   SIGNOFF OPEN qde (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The three open goals are the outbound rate (95.58%), the inbound rate
(98.05%) and the outbound transit (22.75 ns), each with its pending row.
``runs/signoff.csv`` is this run's, and the worst paths are in
``repair_pass_worst_paths.txt``. The seven project checks that ``make
signoff`` runs beside it passed, and ``make views`` on the same database then
passed its eight checks.

.. list-table:: Sign-off, slew margin pass against this route
   :header-rows: 1

   * - Figure
     - Slew margin pass (RTL of 0781aa4)
     - Repair pass, second route (RTL of dbc1dbf)
   * - Setup at SS, func and capture / shift
     - +9.7 / +114.2 ps
     - +3.4 / +98.6 ps
   * - Hold at FF
     - +6.2 ps
     - +5.7 ps
   * - Worst data-pin slew
     - 333.5 ps at FF, 15 pins over
     - 296.4 ps at SS, 262.8 ps at FF, none over
   * - Clock-pin slew at TT
     - 52.1 ps
     - 50.4 ps
   * - Core insertion and skew at SS (``scripts/clock_tree.sh``)
     - 326.2 and 35.2 ps
     - 326.7 and 34.7 ps
   * - IR drop, VDD
     - 2.51%
     - 2.51% (17.5 mV)
   * - Cells placed (``scripts/check_vt.tcl``); cell area
     - 182,817; not recorded
     - 183,891; 26,377.3 um2
   * - Wire; vias
     - 1,130,219 um; 1,992,087
     - 1,150,063 um; 2,021,500

Setup and hold leave little margin, which the README lists among the known
weaknesses.
