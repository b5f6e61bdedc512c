Inbound rate over seeds and descriptor tag bursts
=================================================

The workload run gave its rates for seed 1 alone, where inbound is 100.00%.
The same run at seeds 1 to 32, one seed a run
(``PLUSARGS=+seed=N tb/run.sh workload``) on the RTL of 694e6c1, gives:

.. list-table:: Workload at seeds 1 to 32, RTL of 694e6c1
   :header-rows: 1

   * - Figure
     - Lowest
     - Highest
     - Mean
     - Seeds below 100%
   * - outbound rate
     - 96.13% (seed 15)
     - 97.86% (seed 29)
     - 97.09%
     - all
   * - inbound rate
     - 95.65% (seed 5)
     - 100.00%
     - 99.74%
     - 3, 5, 8, 10, 11, 25, 30

The workload run now repeats its traffic from a full reset for seeds 1 to 8
and prints the lowest rate of each direction as its figure, with each seed's
rates as bench lines. On the same RTL it gives:

::

   workload: seeds 1 to 8: outbound 95.94 to 97.92%, inbound 99.33 to 100.00%
   FIGURE outbound_rate_pct 95.94
   FIGURE inbound_rate_pct 99.33

A pass after the first draws from its own seed but does not repeat the figures
of a run of that seed alone (seed 5 gives 100.00% inbound in the eight-seed
run and 95.65% alone), because the reset leaves the clocks and the bus model
at another phase than time 0. The run takes 4.3 s of CPU time in the
sign-off's build against about 0.7 s for one seed, and the twelve sign-off
runs 11.0 s together (``signoff run signoff/qde.toml --only design,bench``,
which passes with the figures above).

Cause
-----

A copy of the testbench with print statements added (not committed) traced
the line reads of seed 5. In the dip at 5.4 us, seven outbound queues and five
inbound queues read their lines between 4,976 and 5,104 ns and held all
twelve descriptor tags:

::

   FETCH 5093.50 ns q 29 in 0 ahead 0 poll 0 used 11
   NOROOM 5102.50 ns q 28 in 1 early 1
   NOROOM 5110.50 ns q 30 in 1 early 1
   FETCH 5167.50 ns q 28 in 1 ahead 1 poll 1 used 11
   FETCH 5232.50 ns q 30 in 1 ahead 1 poll 1 used 10
   TAKE 5415.50 ns q 30 wait 59 none 0

The read-ahead of inbound queue 30, due at its take of 5,107 ns, found no
tag and went out only at 5,232 ns by a poll. With eight inbound queues in
turn a read-ahead leads the take of its first entry by three turns, about
246 ns, or about 75 ns beyond the round trip, and this one lost 125 ns. The
take of queue 30 at 5,356 ns waited 59 ns, and the inbound staging and the
link layer's credits waited behind it. Twelve tags cover the 8.3 line reads
in flight on average, but the reads of the eight queues of one direction are
issued about 10 ns apart and each is held about 170 ns, so each direction
peaks at eight, and the two peaks meet.

Trials
------

Each trial changed only the scheduler's room test for line reads, in a copy of
the RTL whose thresholds came from plusargs. The direction counts of the
guard and share trials were taken from the fetcher's busy flags, not from
exact counters. The scheduler bench is ``tests/unit/run.sh
qde_scheduler_tb`` (four seeds), whose case "sustained rate, eight queues
each way" takes inbound entries in bursts of four as fast as the stage
answers and requires one entry per 10.24 ns in each direction.

.. list-table:: Trials, workload at seeds 1 to 32 and queues18 at seeds 1 to 8
   :header-rows: 1

   * - Room for an outbound line read
     - Inbound lowest, seeds below 100%
     - Outbound lowest (mean)
     - queues18 out / in (mean)
     - Scheduler bench
   * - any free tag (694e6c1)
     - 95.65%, 7
     - 96.13% (97.09%)
     - 83.86% / 90.47%
     - passes, outbound 1.13 to 1.16
   * - one of the last 11 tags
     - 99.71%, 1
     - 96.45% (97.19%)
     - not run
     - fails, outbound 0.86 to 0.88
   * - one of the last 10 tags (reserve of two)
     - 100.00%, 0 (also at seeds 33 to 128)
     - 96.70% (97.47%)
     - 55.29% / 92.37%
     - fails, outbound 0.69
   * - one of the last 9 tags
     - 100.00%, 0
     - 94.40% (95.88%)
     - not run
     - not run
   * - reserve of two while inbound holds fewer than eight
     - 100.00%, 0
     - 96.93% (97.64%)
     - 72.64% / 91.52%
     - fails
   * - reserve of two unless outbound holds fewer than five
     - 98.37%, 4
     - 96.70% (97.38%)
     - 81.04% / 90.95%
     - passes
   * - reserve of two unless outbound holds two fewer than inbound
     - 99.17%, 3
     - 96.64% (97.34%)
     - 81.64% / 90.52%
     - passes
   * - reserve of two unless outbound holds four fewer than inbound
     - 100.00%, 0
     - 96.70% (97.48%)
     - not run
     - fails, outbound 0.85

The reserve of two tags, built in the RTL as a second room test in the
scheduler, gave 100.00% inbound at every seed from 1 to 128, raised the
outbound lowest from 96.13% to 96.70% at seeds 1 to 32, and passed all 16
top-level runs and ``signoff run signoff/qde.toml --only design,bench``
(outbound 96.99%, inbound 100.00%). It failed the scheduler bench at every
seed:

::

   INFO  inbound bursts of four, line latency 160: outbound 0.69 entries per 10.24 ns, inbound 1.72, ...
   FAIL  [54873] below one entry per 10.24 ns in a direction

When inbound entries are taken faster than one per 10.24 ns, as frames
shorter than their entries allow, inbound reads keep ten tags busy and
outbound is held near two. The queues18 run loses outbound the same way.
Every rule that kept outbound its share in that case left the workload below
100% at some seeds, so the change was not kept.

What is open
------------

The inbound rate of the workload stays at 99.33% (lowest of seeds 1 to 8),
below the specification's 100%, with the cause above. On the RTL of dbc1dbf,
which adds the read pacing and the fetcher, reset and error reporting changes,
the eight-seed run gives 98.05% inbound (seed 8) and 95.58% outbound. The
same bench on the RTL of 3643ddd (every change but the pacing) gives 99.33%
and 95.94%, and on dbc1dbf with the fetcher and scheduler of 694e6c1 it gives
98.05% and 95.58% again, so the pacing lowers the inbound figure and the
fetcher change moves neither rate. How the pacing reaches the inbound side has
not been traced. A mend needs either a priority that knows when each
line read falls due, or more descriptor tags than the twelve that the design
review sized for the average. Neither was tried. The scheduler bench was run
on the trials only, and the netlist benches, coverage and mutants were not run.
