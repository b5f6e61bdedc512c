Outbound window trial
=====================

The tag tracker paces data reads at 25 bytes a core cycle with a burst of
512 bytes, and holds data returns (``hst_rsp_ready`` low) while the rows up
to its last accepted beat reach 13 rows ahead of the link and 8 committed
rows wait. On main at 7ef9f69 the workload gives 95.33% outbound at the
lowest of seeds 1 to 8 (97.06% at seed 1 before the read pacing), and the
long5 run gives 99.55% where the interface (Rates) promises full rate,
while outbound transit stays at 15.23 ns. This trial measured where the outbound cycles go, and tried to
bound the queue ahead of the link at the request side instead of at the
return port, so that no return cycle is refused.

Every figure comes from ``QDE_TB_FOLDER=build/tb_NAME tb/run.sh`` on branch
trial-outq, with the workload over seeds 1 to 8 and the other runs at seed
1. The thresholds of the trial variants were set by a build of the tracker
that took them as plusargs, in a copy of the tree that is not committed.
Its default settings repeat every figure of main, and a print in its copy
of the reference model gives the transit lines below.

Where the cycles go
-------------------

A cycle account (``tb/diag/qde_tb_account.sv``, bound in with
``QDE_TB_EXTRA``) counts, in each rate window, the return port's cycles,
the reason the tracker's next data read waits, the data tags out and the
rows queued ahead of the link. On main it gives, at seed 6 of the workload
and in the long5 run::

   port data 3346 (83.65%), line 385 (9.62%), refused by hold 197 (4.92%), by skid or pad 57 (1.43%)
   port idle with no read 0, with reads not due 15, with a read due 0
   data reads issued 746, next read waits for port 0, tag 3254, rows 0, pacing 0
   tags out mean 32.00 most 32, rows queued mean 6.90 most 10, reads overdue mean 1.92 most 7

   long5: port data 3483 (87.08%), line 194 (4.85%), refused by hold 138 (3.45%)
   long5: tags out mean 30.41 most 32, rows queued mean 7.16 most 10

In the workload every data tag is out in every cycle of the window, and the
port carries a beat or refuses one in all but 15 of its 4,000 cycles. Each
cycle that the hold refuses is lost to the port, and the read behind it
keeps its tag longer. Over the eight seeds the hold refuses 4.65 to 4.97%
of the port's cycles, and the tracker's skid and pad beats another 0.42 to
1.43%. Without the hold about 1% of the cycles are refused, and the workload
gives 96.96%.

The long5 run loses exactly 14 link beats in its window, one every 288 ns,
always in a cycle where the link's next row has not yet shown as committed.
The link then sees no committed row, although the core counts 5 or 6 rows
between its commit pointer and the link's read pointer, because both
pointers reach the other side about three cycles late. The hold keeps the
queue this short, and a refused beat or a line read ahead of such a point
is enough to empty it::

   LINKIDLE 1976.69 before: plans=3 items=4 uses=1 current=1 held=0 committed=0 credit=1 sent=1
      data_valid=1 data_row=272 held_valid=1 held_row=271 send_row=272 rd_en=1 flight_row=273 send=0
   LINKIDLE 1976.69 now:    plans=4 items=4 uses=1 current=0 held=1 committed=3 credit=1 sent=0
      data_valid=1 data_row=273 held_valid=1 held_row=272 send_row=272 rd_en=1 flight_row=272 send=1

Cause of the transit without the hold
-------------------------------------

Without the hold, outbound transit rises to 24.67 ns under the workload's
traffic. A per-cycle trace of a variant without the hold shows the queue
rising from 2 to 16 rows in about 100 cycles while the fabric's backlog
(two or three reads overdue, read latency 166 to 172 ns) clears, and the
reads return back to back. A 256-byte entry then arrives in 9 core cycles
and leaves in 10.24 ns, so every beat waits 0.28 ns longer than the one
before it::

   TRANSITMAX 22.51 at 41153.01 q 48 beat 0
   TRANSITMAX 23.35 at 41156.85 q 48 beat 3
   TRANSITMAX 24.47 at 41161.97 q 48 beat 7

The bytes that the link then has to take were already requested 159 ns
earlier. When the latency falls from 170 to 155 ns, the data of about 15
cycles of reads (about 12 rows) arrives on top of the rows queued already.
The request side cannot change those reads, so a bound at issue acts on the
queue one read latency later.

Request-side bounds
-------------------

The first variant keeps issuing only while the rows queued ahead of the
link stay under a bound. It stopped issue for a whole read latency each
time the queue reached the bound, and the link rate fell to about 52%,
because the reads already in flight kept the queue up while the tags
drained (long5 run, q is the rows queued, tags the data tags out, and the
hold is computed but not applied)::

   TRACE 2063 q=13 rsv=91 tags=18 od=2 port=D hold=1 issue=0 tx=1 lat=160
   TRACE 2123 q=15 rsv=44 tags=5 od=1 port=D hold=1 issue=0 tx=1 lat=153

Adding the beats of reads whose return is due soon, counted either by age
(issued at least 130 or 145 cycles ago) or by the fabric's progress (issued
at most 10 or 20 cycles after the read that is returning now), gave the
same collapse at tight bounds. At a loose bound the issue is never held,
and the queue is set by the reads in flight, as without the hold. A limit
on the rows reserved ahead of the link, and a spacing of requests at one
port beat a cycle so that the fabric builds no backlog, lowered the rate
without bounding the transit.

.. list-table:: Trial build variants (workload lowest of seeds 1 to 8)
   :header-rows: 1

   * - Variant
     - Workload out
     - long5
     - mixed6, short5
     - Transit out (workload part)
   * - main: hold 13 rows, pacing burst 512
     - 95.33%
     - 99.55%
     - 100.00, 100.00%
     - 15.23 (15.15) ns
   * - no hold
     - 96.96%
     - 96.77%
     - 99.71, 100.00%
     - 33.23 (24.67) ns
   * - no hold, pacing burst 64
     - 95.71%
     - 98.88%
     - 99.68, 100.00%
     - 24.43 (24.43) ns
   * - no hold, pacing burst 160
     - 96.74%
     - 98.24%
     - 99.55, 100.00%
     - 24.39 (24.39) ns
   * - no hold, issue while rows queued < 9
     - 52.22%
     - 52.22%
     - 56.22, 59.90%
     - run did not finish
   * - no hold, rows queued + beats issued 130 cycles ago or more < 16
     - about 50% (run stopped after 7 seeds)
     - 52.00%
     - 62.18, 78.59%
     - run did not finish
   * - no hold, rows queued + beats due within 10 cycles < 20
     - 74.82%
     - 86.53%
     - 60.00, 86.66%
     - run did not finish
   * - no hold, rows queued + beats due within 10 cycles < 30
     - 96.77%
     - 95.46%
     - 96.13, 99.42%
     - 31.03 (25.39) ns
   * - no hold, at most 132 rows reserved
     - 92.26%
     - 99.55%
     - 100.00, 100.00%
     - 33.23 (22.11) ns
   * - no hold, requests spaced one port beat a cycle, 5 ahead
     - 95.07%
     - 98.27%
     - 100.00, 100.00%
     - 26.19 (26.19) ns
   * - hold, requests spaced, 5 ahead
     - 93.18%
     - 99.55%
     - 100.00, 100.00%
     - 16.15 (16.15) ns
   * - hold, rows queued + beats due within 15 cycles < 30
     - 95.58%
     - 99.55%
     - 100.00, 99.97%
     - 15.23 (15.19) ns
   * - hold at 14 rows
     - 95.68%
     - 99.55%
     - 100.00, 99.94%
     - 16.47 (16.47) ns
   * - hold at 15 rows
     - 96.19%
     - 96.22%
     - 100.00, 100.00%
     - 17.75 (17.63) ns

The aligned case of the aligned run stays at 99.90% or more in the variants
that keep issuing, but falls to 95.23% at 132 reserved rows. A release of
the hold at 6 committed rows instead of 8 gives every figure of main, 7 and
9 rows give the same long5 figure at seeds 1 to 3, and 10 or 12 rows weaken
the hold (17.71 and 20.07 ns) and cost long5 (95.36 and 96.61%).

The committed attempt
---------------------

Commit 56c6457 puts in the tracker the variant with the best
workload figure, rows queued plus beats due within 10 cycles under 30. The
return hold is gone, each tag keeps its issue cycle and beat count, and a
data read waits while the rows taken and not yet read by the link, plus the
beats of busy tags issued at most 10 cycles after the read now returning,
reach 30. The issue decision reads a flop loaded from that sum a cycle
ahead. The following commit restores the tracker of main.

.. list-table:: Figures of main and of the attempt
   :header-rows: 1

   * - Run
     - Figure
     - main (7ef9f69)
     - Attempt
   * - workload
     - outbound, seeds 1 to 8
     - 95.33 to 96.42%
     - 96.48 to 97.34%
   * - workload
     - inbound, lowest
     - 100.00%
     - 100.00%
   * - workload
     - mean read latency to the last beat
     - 166.70 ns
     - 164.74 ns
   * - long5
     - outbound
     - 99.55%
     - 96.42%
   * - aligned
     - aligned, mixed6, short5
     - 100.00, 100.00, 100.00%
     - 100.00, 88.64, 98.75%
   * - transit
     - outbound (workload part)
     - 15.23 (15.15) ns
     - 32.63 (26.07) ns
   * - transit
     - inbound (workload part)
     - 15.49 (14.57) ns
     - 15.49 (14.57) ns
   * - tb/run.sh
     - runs passed
     - 16 of 17 (long5 fails)
     - 15 of 17 (aligned, long5 fail)

The tag tracker's unit bench fails on the attempt at seeds 1 to 3, since
its staging phase expects the reads to fill the staging and its hold phase
checks the rows ahead of each data beat taken::

   ERROR 11330: reads stopped short of a full staging
   ERROR 14343: a data beat was taken with 26 rows ahead of it

With the tracker of main restored, ``make unit`` and every run of
``tb/run.sh`` but long5 pass again, with the figures of main.

Conclusion
----------

The request side cannot bound outbound transit with this fabric. The queue
ahead of the link grows when reads already requested come back faster than
the link sends, which follows from the fabric's latency falling after a
backlog, and any bound on issue acts on the queue one read latency later.
A bound tight enough to matter stalls the issue and halves the link rate,
and a loose one leaves the transit of the return port without a hold
(24 to 26 ns under the workload's traffic). Every variant within 16 ns
keeps the hold at 13 rows, and the hold costs the workload the share of the
port that it refuses. The trial therefore leaves both open items as they
were: the workload's outbound rate (95.33%) and long5 (99.55%).

Not run or unchecked
--------------------

The workload's seeds 9 to 16 were not run, since no variant reached the
targets. On the attempt the unit benches other than the tag tracker's were
not run, nor was the timing of its sum over 32 tags. The netlists,
coverage, mutants, the layout and the sign-off were not run on any commit
of the trial. The trial build's knobs and traces were not
committed, and the claim that no request-side bound keeps 16 ns rests on
the variants above, not on a proof.
