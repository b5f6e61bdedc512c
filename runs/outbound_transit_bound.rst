Outbound transit bound at the return port
=========================================

These runs are ``QDE_TB_FOLDER=build/tb tb/run.sh`` (seed 1 unless stated) on
the RTL of 877bfc5 and on the RTL of b066fb1, with the bench of b066fb1.
Netlists, coverage, mutants, the layout and the sign-off were not run, so the
timing of the new hold path is unchecked.

Cause
-----

The fabric can return 32 bytes a core cycle and the link sends 25, so beats
that arrive faster than the link sends them wait in the outbound staging. The
read pacing of 877bfc5 (25 bytes a cycle, burst 64 bytes) kept that queue
short only while the fabric returned reads in order at a constant latency.
The workload's fabric returns one read at a time, so reads come back late
and then back to back, and outbound transit reached 22.75 ns in the transit
run. The pacing also lost every issue cycle in which a read could not go for
another reason, which cost outbound rate in the cases below.

Fix
---

The bound now sits at the return port, where an arrival is defined. The tag
tracker notes the staging row past each data beat that it takes and refuses
data beats while that row is 13 or more rows ahead of the link's read pointer
(as it reaches the core domain) and the staging holds at least 8 committed
rows that the link has not read. Those rows keep the link busy after a
release. The host port then drops ``hst_rsp_ready``. Only committed
rows are sure to drain, so a fabric that presents a later read while an
earlier one is outstanding is never locked out. Descriptor line beats pass
the tracker during a hold. The staging exports its commit pointer for the
hold, and every term of the hold is a flop.

Without the pacing the reads ran up to 144 rows ahead, waited at the fabric
behind the hold, and the descriptor line reads queued behind them. Five
queues at 60 ns then gave 97.63% outbound. The pacing stays at 25 bytes a
cycle with a burst of 512 bytes, which lets reads catch up on lost cycles.

The thresholds were set with trial builds that took them as plusargs. The
release at 8 committed rows gives the same figures as at 1 row with the
bench's in-order fabric, and 11 rows weaken the hold (18.83 ns). The row
threshold was set with the transit run. At 13 rows every seed from 1 to
8 stays within 15.39 ns, and at 14 rows the run gives 16.47 ns. At 10 rows the
link idles between holds (a stream of 4,096-byte entries took 6,092 ns
against 5,404 ns) and the workload falls to 83.71%.

Results
-------

The aligned run now also runs three outbound cases without interrupts that
must reach full rate, and the bench reports an error below 100%: ``mixed6``
(six queues, 256 to 1,024 bytes, 100 ns), ``short5`` (five queues, 256 bytes,
60 ns) and ``long5`` (five queues, 256 bytes, 150 ns), all at random offsets.

.. list-table:: Figures before and after
   :header-rows: 1

   * - Run
     - Figure
     - 877bfc5
     - This change
   * - transit
     - outbound transit, seeds 1 to 8
     - 21.19 to 23.79 ns
     - 15.23 to 15.39 ns
   * - transit
     - inbound transit, seed 1
     - 15.49 ns
     - 15.49 ns
   * - workload
     - outbound rate, seeds 1 to 8
     - 95.58 to 96.74%
     - 94.75 to 96.70%
   * - workload
     - inbound rate, seeds 1 to 8
     - 98.05 to 100.00%
     - 97.63 to 100.00%
   * - workload
     - mean read latency, seeds 1 to 8
     - 164.33 ns
     - 167.20 ns
   * - aligned
     - outbound rate
     - 99.90%
     - 100.00%
   * - aligned
     - mixed6, short5, long5
     - 99.68, 100.00, 98.11%
     - 100.00, 100.00, 99.55%
   * - offset31
     - outbound and inbound rate
     - 97.73, 100.00%
     - 96.70, 100.00%

Seeds 2 to 6 of the aligned run on 877bfc5 give 99.30 to 99.68% for mixed6
and 98.11 to 98.88% for long5, and short5 reaches 100% at all but seed 6
(99.97%). The transit run's sweep now gives::

   outbound 255 bytes: transit 15.23 ns
   outbound 4096 bytes: transit 15.19 ns
   workload traffic: outbound transit 15.23 ns, inbound transit 14.57 ns

Open
----

The workload's outbound rate is lower than before, because every held beat
keeps its data tag out longer and the workload is held by the time its tags
take to come back (mean latency to the last beat 167.20 ns against 164.33 ns).
With neither pacing nor hold the same bench gives 95.94 to 97.92% over seeds 1
to 8, so the 97.06% of seed 1 before the pacing is not the lowest of the eight
seeds either. long5 stays below full rate (99.55%), because the hold adds to
reads that already take 155 to 157 ns and so pushes some past the 160.5 ns
that the tags allow. The aligned run therefore fails. A fabric that returns
reads out of order still leaves beats waiting behind the late read, and the
bench has no transit case for it. The tag tracker's unit bench checks the hold
with returns in request order (at most 13 rows ahead of the released rows
when a data beat is taken, against a limit of 18) and runs its pacing phase
with returns in request order too, because with random order the hold ran the
tags out there. It does not build on 877bfc5, which has no commit pointer
input, so its hold phase was never seen to fail.
