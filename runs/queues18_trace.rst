Rates of the queues18 run
=========================

The queues18 run sends 256-byte inbound frames to 18 queues in turn beside
unaligned 256-byte outbound entries on eight queues. It measures 84.96%
outbound and 91.10% inbound, well below the 97% that the specification
estimates from 12.4 descriptor tags needed against 12. This record traces the
two shortfalls to two separate limits of the design. The outbound rate is held
by the scheduler's limit of twelve line reads in flight, and the inbound rate
by inbound takes that go through the state table stage.

Runs
----

The RTL and bench of commit c4da332 of main were run with the command below,
with the build folder set outside the checkout (seed 1). Every run passes.

::

   bash tb/run.sh queues18 queues9_12 workload

The cycle counts come from a monitor module that reads ``qde_tag_tracker``,
``qde_scheduler``, ``qde_desc_fetch``, ``qde_in_drain`` and the host port pins
in a copy of the sources. It is not committed. It counts the 4 us rate window
of each run (4,000 core cycles), and each cycle of the tag tracker and of the
drain is counted under exactly one cause. The monitored build gives the same
FIGURE lines as the plain build. The outbound rates of queues9 and queues12
are taken from the bench's window notes (3,046 and 3,000 beats in 3,125 link
cycles).

.. list-table:: Rates of the runs
   :header-rows: 1

   * - Run
     - Outbound
     - Inbound
   * - workload
     - 97.06%
     - 100.00%
   * - queues9
     - 97.47%
     - 98.56%
   * - queues12
     - 96.00%
     - 97.02%
   * - queues18
     - 84.96%
     - 91.10%

Outbound
--------

The scheduler allows twelve line reads in flight (``DESC_TAGS``). It counts a
read from the store stage that decides it until the fetcher reports the line
placed. A read-ahead decided with no place left is not issued, and a later
poll must issue it. In queues18 all twelve places are taken in 2,307 of the
4,000 cycles (1,002 in the workload) and 11.47 on average. Inbound read-aheads
take a free place at the take that needs them, but an outbound line is read
only by a poll that finds a place. An outbound queue that has dispatched its
line therefore waits 110.4 cycles on average before its next read is decided,
against 15.9 in the workload, and on average 2.4 of the eight outbound queues
hold neither a line nor a read. The tag tracker then has no read ready in
1,213 cycles, 990 of them with no entry at all, against none in the workload.
A freed data tag waits 22.3 cycles for its next read instead of 3.8. The
window has 85 outbound line reads, which carry 85 x 32 beats, 87.0% of the
3,125 link cycles (84.96% measured).

Neither the data tags nor the read returns hold the rate. The return port is
busy in 3,475 cycles (86.9%), fewer than in the workload (3,801), so the 10.5
beats per 10.24 ns of the read return budget are never asked for.

Inbound
-------

The link model waits for receive credits throughout the window, since 112 to
116 rows of the inbound staging stay committed, so the drain sets the inbound
rate. It waits for an entry in 626 cycles, against 3 in the workload. A take
is answered from flops in three cycles only for a queue that holds one of the
scheduler's eight notes. A note is written by a line read at the fetch cursor
and never by a read-ahead, so once the read-aheads run, the eight queues that
hold a note from their first reads keep it and the other ten never get one.
Thus 199 of the 355 takes go through the state table stage, close to the
10/18 x 355 = 197 that this predicts. They take 6.96 cycles on average, and
624 of the 626 waiting cycles fall on them. The scanner hides a take of three
or four cycles behind the eight rows of a frame, but not one of seven. The
same count gives 43 stage takes of 387 in queues9 (one queue of nine without a
note) and 128 of 378 in queues12 (four of twelve). No take of queues18 waited
for a line read (the longest took 12 cycles), so the line reads do not hold
its inbound rate.

.. list-table:: Cycle accounts, core cycles of the rate window
   :header-rows: 1

   * - Cycle
     - workload
     - queues9
     - queues12
     - queues18
   * - tag tracker, read issued
     - 760
     - 760
     - 749
     - 679
   * - tag tracker, next read waits for a tag
     - 1,539
     - 1,589
     - 1,978
     - 1,410
   * - tag tracker, next read waits for a tag and for rows
     - 1,209
     - 1,299
     - 1,002
     - 602
   * - tag tracker, next read waits for rows
     - 492
     - 352
     - 170
     - 96
   * - tag tracker, no read ready
     - 0
     - 0
     - 101
     - 1,213
   * - drain, placing a row
     - 3,190
     - 3,098
     - 3,031
     - 2,844
   * - drain, waiting for an entry
     - 3
     - 145
     - 250
     - 626
   * - drain, write port register not taken
     - 419
     - 385
     - 285
     - 180
   * - drain, last beat in two steps or completion record not taken
     - 388
     - 372
     - 434
     - 350
   * - line reads in flight, mean of 12
     - 8.81
     - 8.90
     - 10.98
     - 11.47
   * - outbound queue's wait for its line read, mean
     - 15.9
     - 20.3
     - 39.6
     - 110.4
   * - takes through the state table stage
     - 0 of 398
     - 43 of 387
     - 128 of 378
     - 199 of 355

Why the estimate is wrong
-------------------------

The specification holds each line read about 169 ns and needs three reads per
40.96 ns at full rate, which gives 12.4 against 12, or 97%. In the
scheduler's count a read is held 10.4 cycles from the store stage to the pins,
164.9 (inbound) and 168.2 (outbound) cycles to its last beat and 7.3 cycles
more until the line is placed. Little's law over the window gives the same
figure, 11.47 x 4,000 / 249 reads = 184.3 cycles. Full rate then needs
184.3 x 3 / 40.96 = 13.5 places, and twelve serve 89%. The shortfall is not
shared either. With inbound at 91.1% and 1.85 reads per inbound line (165
reads for 89 lines), inbound holds 0.911 x 1.85 x 184.3 / 40.96 = 7.6
places on average, which leaves 3.9 of the 11.47 in use to outbound, and that
is about 86% of the outbound reads. The specification also leaves out the
stage takes, because it assumes a take of four cycles for every queue.

Part of the 184.3 cycles is the bench's return port, which serves one read at
a time and makes line reads wait about 5 (inbound) and 9 (outbound) cycles
beyond the 159 ns applied. Without that wait the span is about 178 cycles,
and twelve places still serve only 92% of the reads. The link model limits
nothing here. The inbound side waits for credits because the drain is slow,
and the transmit side holds 255 credits.

Trial builds
------------

Two changes were tried on the same copy to confirm each cause, and neither is
proposed as it stands. One gives the scheduler 32 notes. The other gives 14
descriptor tags (IDs 32 to 45) to the tag tracker, the fetcher's table and the
scheduler's count, with the range check of the bench's fabric model widened
to tag 45.

.. list-table:: queues18 with trial builds, seed 1
   :header-rows: 1

   * - Build
     - Outbound
     - Inbound
   * - c4da332
     - 84.96%
     - 91.10%
   * - 32 notes
     - 84.70%
     - 93.89%
   * - 14 descriptor tags
     - 94.02%
     - 90.78%
   * - both
     - 87.04%
     - 95.14%

Each change moves only its own direction. With 32 notes every take is fast
and the drain waits for entries in 102 cycles. With 14 tags an outbound queue
waits 41.7 cycles for its line read and the tracker has no read ready in 298
cycles. With both, the faster inbound side takes more of the 14 places (12.32
in use on average) and outbound falls back to 87.04%. The drain is then held
in 415 cycles by a completion record that the completion unit has not taken
and in 321 by the write port. Neither hold was broken down further.

What a fix needs
----------------

Outbound full rate beside 18 inbound queues needs room for three line reads
per 40.96 ns held for about 184 ns, which is 13.5 places before any margin,
and the trial shows that 14 are not enough once inbound runs faster. Either
more places are needed, or fewer reads, by reading only the free half of a
line that is read twice (two reads per 40.96 ns need 9.0 places), or a shorter
span in the scheduler's count. An outbound poll must also not lose every
freed place to inbound read-aheads. Inbound full rate needs every queue in
turn to take in about four cycles, whether by a note for each such queue or
by a faster stage take, and then a write side that keeps up with the status
words of 18 queues. The specification's estimate for nine or more inbound
queues, and the case below full rate that quotes it, must be redone with the
measured span and with the note limit.

Not measured
------------

queues18 was also run with seeds 2 and 3 on the monitored build (81.38% and
81.15% outbound, 91.23% and 90.88% inbound), with the same causes. The other
runs used seed 1 only. The link transmitter's cycles were not counted, the
write side holds of the trial with both changes were not broken down, and the
trial builds were not synthesized or timed. No unit bench, netlist bench or
sign-off was run.
