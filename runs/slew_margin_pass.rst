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

Detailed routing started at 21:13. Its first iteration left 51,949 violations
(52,806 in the release pass) in 49 minutes 49 seconds, at a peak of 47.7 GB.
The second swapped (up to 5 GB of swap in use) and took 68 minutes; it left
5,444 violations (5,462 there). The release pass's detailed routing took 1
hour 18 minutes for all seven iterations. The third iteration here had reached
30% of its work, at 4,549 violations, at 23:22, when the run was left to land
the records. The pass has therefore no routed database, no extraction and no
measured slew yet.

Sign-off
--------

Not run: the pass has no routed database yet. The release pass's sign-off run
stays the last one (``release_pass.rst``).

Project checks
--------------

Not run, for the same reason. The RTL four-state check, changed after the
release pass, has therefore still not run inside ``make signoff``.
