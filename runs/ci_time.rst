CI run time
===========

``.ci/run`` took 31 to 38 minutes against an aim of 20. On commit aeb17e1 the
flow through placement ran in the background at 8 threads for 26 minutes,
while the source sign-off (6 threads), the unit benches and the run script's
failing cases (2 threads each) ran one after another in 13 minutes and then
left the machine to the flow. The early sign-off, the floorplan check, its
damaged-design case and the two ECO guard tests then ran one after another
for another 5 minutes.

Commit 010b181 (with the fix of 066a1f1) starts synthesis, which keeps about
one core busy, beside the three source checks, which now run side by side (8
threads for sign-off, 2 for each unit bench run). Placement then runs alone
at 15 threads, and the early sign-off runs at 12 threads beside the floorplan
check and its damaged case. The ECO guard steps are unchanged. Every step and
check of the old run is still there, and synthesis is now reported as a step
of its own.

You measure a run as root on a clean clone with an empty home folder::

    git clone . /tmp/qde_ci
    cd /tmp/qde_ci
    HOME=$(mktemp -d) /usr/bin/time -v bash .ci/run

The run of 066a1f1 passed all 10 steps in 30 min 59 s. Stage times of the
flow come from the databases' write times. Steps marked "beside" ran in
parallel with synthesis or with the early sign-off, so they do not add to the
total.

.. list-table:: CI steps in seconds
   :header-rows: 1

   * - Step
     - aeb17e1
     - 066a1f1
   * - synthesis
     - 541
     - 563
   * - floorplan, macros, pins, power grid and scan stages
     - 81
     - 45
   * - global placement
     - 636 (8 threads)
     - 828 (15 threads)
   * - placement, its reports and picture
     - 305 (8 threads)
     - 253 (15 threads)
   * - sign-off of lock, design, bench, coverage and mutants
     - 408 (beside the flow)
     - 430 (beside synthesis)
   * - unit benches
     - 315 (beside the flow)
     - 351 (beside synthesis)
   * - unit bench script on failing cases
     - 61 (beside the flow)
     - 56 (beside synthesis)
   * - early sign-off
     - 220
     - 143
   * - floorplan check
     - 32
     - 33 (beside the early sign-off)
   * - floorplan check on a damaged design
     - 36
     - 31 (beside the early sign-off)
   * - ECO guard on changed copies
     - 15
     - 10
   * - ECO route guards on a placed design
     - 19
     - 12
   * - whole run, from the first step to the last
     - about 1,890
     - 1,856

The run is about half a minute shorter. Overlap saved the 68 s of the floorplan
checks, and the early sign-off took 77 s less, but global placement took
192 s more at 15 threads than the earlier run took at 8. Other work on the
machine kept the load average between 11 and 27 during the run (the run's own
threads included), which most likely slowed the placer, whose threads wait
for each other when cores are short. Whether 15 threads beat 8 on an idle machine has not been
measured. While the machine stays shared, 8 threads for placement are the
safer setting.

Synthesis and global placement take 23 of the 31 minutes, and every later
check needs the placed database, so the aim of 20 minutes cannot be reached
by ordering the steps alone. The synthesis database that ORFS writes after
Yosys (9 s) and the placement picture (a few seconds) are still built,
although no check reads them.

A first start on commit 1dd11d8 stopped after 2 s, before any step ran,
because ``set -u`` rejects the length of an empty array. Commit 066a1f1 fixed
that, and its run is the one above.
