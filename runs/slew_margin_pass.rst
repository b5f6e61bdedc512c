Slew margin pass: the release pass's slew miss repaired at placement
====================================================================

The release pass (``release_pass.rst``) left 56 gate inputs of one net over
the 320 ps slew limit at SS: net22909, on which the placement stage's repair
had left one BUFx10 for 100 gate inputs in an 8 x 37 um box. This pass changes
only that repair and judges the result with ``make signoff``. The RTL is that
of commit 0781aa4, as in the release pass.

The two attempts
----------------

**A fanout limit of 32 loads** (commit 305418a). The kit's Liberty sets no
fanout limit, so ``repair_design`` had buffered for slew and capacitance
alone. With ``set_max_fanout 32`` on the design, the placement stage's repair
found 1,229 fanout violations and inserted 3,180 buffers in 1,285 nets, each
split into groups of 32 loads behind a BUFx2. Core setup at SS after placement
fell from -10.6 ps to -320.6 ps (TNS -166,929 ps), and link setup to -210.0
ps: the worst core path ran through six of those BUFx2 drivers, at 133 to 226
ps of slew each. The run was stopped at the tree stage.

**A slew margin at placement** (commits 9716a48 and e8ea2f1). The placement of
the release pass's RTL and flow, made again at four threads with the fanout
limit taken out, gives the measure of the cause:

::

   nets with 40 or more cell inputs: 1,369 (702 of 40 to 59, 591 of 60 to 79,
   61 of 80 to 99, 10 of 100 to 119, 3 above, besides the three clock roots)

   net        loads  driver             worst slew, placement estimate (ps)
   net17872     146  BUFx10             122.9
   net21564     144  BUFx10             126.6
   net17999     114  BUFx5              182.1
   net22909     100  BUFx10             221.8
   net20297      99  BUFx6f             153.8

   pins over 192 ps: 2,608 on 202 nets; over 208 ps: 733 on 68 nets;
   over 288 ps: 20 on 2 nets

The number of loads alone does not single out net22909: nets of more loads
read 100 to 180 ps. Its slew on the placement estimate was the highest of the
large nets, and sign-off's extraction read 368.1 ps on it, 1.66 times as much.
Global routing's repair, which holds slew 10% under the limit on its own
estimate, had not caught it. The placement stage's repair now holds every pin
40% under the limit, to 192 ps, which at that ratio reaches 319 ps routed
(``flow/settings.tcl``). Global routing keeps its 10% margin, and now writes
every pin over its slew or capacitance limit on its estimate, with the ten
signal nets of most cell inputs, to ``reports/09_2_design.rpt`` before
detailed routing.

With the margin, the placement stage's repair found 229 slew violations,
resized 60 cells and inserted 1,245 buffers in 217 nets (629 buffers in 59
nets before). Core setup at SS after placement is -13.1 ps (TNS -23.8 ps)
against -10.6 ps (TNS -19.2 ps) before, and link setup +66.4 ps. On the
placement estimate no pin is over the limit, and net22909 is no longer among
the nets of 96 or more loads; the largest of those reads 184.4 ps.

How the run was made
--------------------

A clean clone of main at 305418a with an empty build folder started ``make
signoff NUM_CORES=8 SIGNOFF_CORES=12`` at 17:57; synthesis ended at 18:16, and
the run was stopped in the tree stage after the fanout limit's placement
above. The same clone, pulled to e8ea2f1, started ``make signoff NUM_CORES=8
SIGNOFF_CORES=12`` again at 19:14. The synthesis of 305418a has the same
inputs as that of e8ea2f1 and was kept; every stage from the floorplan on ran
again, since the flow settings had changed. Placement ended at 19:52, the tree
stage at 20:11 and global routing at 21:12. Detailed routing ran at eight
threads with 24 GB of swap beside the machine's 47 GB of memory.

The same placed database also passed the continuous integration's placement
checks, run by hand: the early sign-off (lock, placement, constrained,
exceptions, sdc: SIGNOFF PARTIAL, 5 passed, 49,110 excepted endpoints as in
the release pass) and the floorplan and scan check (51 passed, 0 failed). The
whole of ``.ci/run`` last ran on a clean clone of 305418a, with an empty home
folder, and passed 10 of 10 steps.

Global routing
--------------

Global routing's design repair found 16 pins over its target of 288 ps (10%
under the limit), resized 14 cells and inserted 31 buffers in 16 nets. After
all its repairs ``reports/09_2_design.rpt`` lists no pin over its slew or
capacitance limit; the largest signal nets are net17872 (146 inputs) and
net21564 (144).

.. list-table:: Global routing, RTL of 0781aa4
   :header-rows: 1

   * - Figure
     - Release pass
     - This pass
   * - Setup at SS, core / link / fab (ps)
     - +2.7 / +75.2 / +683.0
     - +18.8 / +72.8 / +684.0
   * - Hold at FF, core / link / fab (ps)
     - +15.0 / +15.0 / +15.1
     - +14.9 / +14.4 / +15.1
   * - Hold buffers, first / second round
     - 1,342 / 20
     - 1,122 / 31
   * - Clock-pin slew at TT, worst
     - 47.6 ps
     - 45.6 ps
   * - Overflow; M2 and M3 use
     - 0; 66.8% and 66.9%
     - 0; 67.06% and 67.14%

Detailed routing and the ECO
----------------------------

The first start of detailed routing was left unfinished in its third
iteration to land the records. A clean clone at c4da332, which changes only
records since e8ea2f1, then ran ``make signoff NUM_CORES=8
SIGNOFF_CORES=12`` in the same build folder at 00:23. Every stage up to global
routing had the same inputs and was kept, so the run began at detailed
routing, with nothing else large on the machine.

Detailed routing converged in seven iterations (51,949, 5,444, 3,486, 68, 14,
14 and 0 violations) in 2 hours 56 minutes, at a peak of 47.8 GB. The first
two iterations swapped (up to 7 GB of swap in use) and took 54 and 59
minutes. The first iterations gave the same counts as the first start, so the
route repeats at eight threads. The routed wire is 1,130,219 um with
1,992,087 vias, and the router's antenna check found no violation.

On the routed extraction, core setup at SS fell from +18.8 ps at global
routing to -9.1 ps (TNS -9.3 ps, three endpoints), about 28 ps, and hold at
FF from +14.4 to +6.2 ps. The ECO stage swapped three cells to SL for setup
and none for hold:

::

   SS  core_clk  worst setup slack      9.7 ps, TNS        0.0 ps, worst hold slack    32.3 ps
   SS  link_clk  worst setup slack    114.2 ps, TNS        0.0 ps, worst hold slack    33.8 ps
   FF  core_clk  worst setup slack    237.5 ps, TNS        0.0 ps, worst hold slack     6.2 ps
   FF  link_clk  worst setup slack    456.4 ps, TNS        0.0 ps, worst hold slack     7.0 ps
   Slew round 1: 16 pins over their limit
   Slew round 2: 15 pins over their limit
   Slew swaps kept: 1, pins left over their limit: 15

The 16 pins are all on one net, net17860: 84 gate inputs behind a BUFx10 in
an 11 x 20 um box, placed by the placement stage's repair (``place17861``).
The ECO stage took the driver to SL, which left 15. A probe of the placed,
globally routed and routed databases, not committed, read it as follows:

.. list-table:: net17860 and the release pass's net22909, worst input slew
   :header-rows: 1

   * - Net
     - Placement estimate (ps)
     - Global routing database, placement estimate (ps)
     - Routed extraction (ps)
   * - net17860 (84 inputs)
     - 129.5 (driver 106.7)
     - 130.0
     - 333.5 (driver 75.4, SL)
   * - net22909 (38 inputs after the repair)
     - 88.7
     - 86.9
     - 114.7

The driver's own slew is low, and the routed tree, with 286 vias and most of
its segments on M2 and M3, degrades it to 333.5 ps at the far inputs. The
ratio of routed to estimated slew is 2.57 on this net against 1.66 on
net22909, so no margin on the placement estimate catches it without buffering
most nets that need none. Global routing's own estimate of the net was not
read, since the probe did not repeat the global route.

Sign-off
--------

The first sign-off run started at 03:42 on the GDS of 03:41. At 06:02, when this
record was written, it had reported 25 checks: 21 pass, electrical fails and
three have nothing to judge. Routing, clocks, sdc, constrained, exceptions
and goals were still waiting on the timing audit of the shift mode, which
started at 05:36 after those of func and capture had taken about 58 minutes
each. The run was left at that point, so it wrote no ``signoff.csv`` and no
verdict line, and the committed ``signoff.csv`` is still the release pass's.
Its electrical check fails, so its verdict can only be SIGNOFF FAIL, for one
cause:

::

   FAIL  electrical   12 of 19 items passed, 3296 s
           fail pending/slew/func/SS: nothing fails under the pending row qde:electrical:slew/func/SS: remove the row
           fail slew/func/FF: 15 pins over; worst _251665_/A2 0.3335 ns (at most 0.32), _251667_/B 0.3333 ns (at most 0.32)
   PASS  slack        49 of 49 items passed, 3310 s

Signal slew now passes at SS and TT in every mode, and fails at FF on the 15
pins of net17860, at 333.5 ps, the same figure as the ECO stage's
extraction. The pending list still held rows for SS and TT from the release
pass, and four of them matched nothing, which the command counts as failures.
Those rows are removed (commit 635acb7), and the three FF rows now give this
pass's figure. With that list, ``signoff run --only electrical`` on the same
database reports the check as open:

::

   OPEN  electrical   12 of 15 items passed, 2058 s
   SIGNOFF PARTIAL qde (not signed off): 0 passed; open: electrical; not run: lock, design, ...

The same database was signed off again with that list, by ``make signoff
NUM_CORES=8 SIGNOFF_CORES=12`` in the same clone at commit ab572b0, which
changes only records and the pending list, so every stage was kept. The run
started at 09:06 and gave its verdict at 12:33, after 3 h 27 min, of which the
three timing audits took most (shift and capture side by side from 10:04 to
11:02, func from 11:02 to about 12:00):

::

   OPEN  electrical   12 of 15 items passed, 3524 s
   PASS  slack        49 of 49 items passed, 3549 s
   PASS  clocks       21 of 21 items passed, 10450 s
   PASS  routing      6 of 6 items passed, 12423 s
   OPEN  goals        6 of 7 items passed, 0 s
           fail bench_outbound_rate_pct: 97.06 (at least 100) [open: ...]
   SIGNOFF OPEN qde (not signed off): 26 passed; open: electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` is this run's. Every check other than the two open ones
passes, setup and hold among them (func and capture +9.7 ps at SS, shift
+114.2 ps, hold +6.2 ps at FF). Clock-pin slew at TT is 52.1 ps against 60 ps
(45.6 ps on global routing's estimate). The IR drop is 2.51% (17.6 mV), and
the DRC deck's checked rules are clean, with 59,968 markers in the rules that
stock blocks break. The worst paths are in
``slew_margin_pass_worst_paths.txt``.

.. list-table:: Release pass against this pass, sign-off
   :header-rows: 1

   * - Figure
     - Release pass
     - This pass
   * - Setup at SS, func and capture
     - +3.0 ps
     - +9.7 ps
   * - Hold at FF
     - +3.3 ps
     - +6.2 ps
   * - Signal slew, pins over 320 ps
     - 56 at SS (368.1 ps), 57 at FF (386.8 ps)
     - none at SS or TT, 15 at FF (333.5 ps)
   * - Detailed routing
     - 7 iterations, 1 hour 18 minutes
     - 7 iterations, 2 hours 56 minutes, in swap
   * - Core and link tree insertion and skew at SS, func
     - 324.9 and 35.1 ps, 309.2 and 37.7 ps
     - 326.2 and 35.2 ps, 295.6 and 23.3 ps
   * - SLVT share
     - 5.54% of 182,235 cells
     - 5.61% of 182,817 cells

Project checks
--------------

``scripts/project_checks.sh`` ran beside both sign-off runs on the same final
database, and all seven pass in both. The lines of the first:

::

   PASS  floorplan: Floorplan check: 51 passed, 0 failed
   PASS  slvt: VT PASS (SLVT 5.61% of 182817 cells, limit 28%)
   PASS  clock_tree: CLOCK TREE PASS
   PASS  pulses
   PASS  four_state_rtl: Simulated in 29 s
   PASS  four_state_netlist: Simulated in 595 s
   PASS  scan_shift: Simulated in 1592 s

The core tree has 326.2 ps of insertion and 35.2 ps of skew at SS in func,
and the link tree 295.6 ps and 23.3 ps. The RTL four-state check, changed
after the release pass, passes inside ``make signoff`` for the first time.

Not done
--------

The views, the pulse report, the pin table and the exception table were
rebuilt from this pass's database after the second sign-off run began
(``doc/integration.rst``, How the views were checked). A third attempt on the
slew miss, a second driver for net17860 on the routed database, outgrew the
machine's memory in its incremental detailed route (``split_trial.rst``). A
split of every net of more than about 80 inputs before detailed routing, and
a whole routed pass to judge it, remain to be tried.
