Rate redesign
=============

The RTL of commit 912819f carries three changes for the rate goals. The
outbound staging ring has 144 rows, sixteen of them in flops beside the four
macros. The fetcher reads inbound descriptor lines ahead. The completion unit
holds first-half status words for their partners, and the write arbiter gives
inbound data beats the channel first. This record compares that RTL with the
RTL of commit 313983e, from before the changes, and counts where the cycles of
each direction go.

Runs
----

Both commits were run with the same command (seed 1):

::

   QDE_TB_FOLDER=build/tb bash tb/run.sh workload workload_first_beat aligned offset31 transit

The later RTL ran with the bench of 912819f and the earlier one with the bench
of 9c07e75. The two benches differ only in the interrupt message spacing that
they check (128 and 64 core cycles), which is each RTL's own spacing. Every run
passes at both commits. The bench counts read latency to the last beat, and
``workload_first_beat`` repeats the workload with the latency counted to the
first beat, as the earlier records did.

.. list-table:: FIGURE lines of tb/run.sh
   :header-rows: 1

   * - Figure
     - 313983e
     - 912819f
   * - outbound_rate_pct
     - 91.26
     - 96.54
   * - inbound_rate_pct
     - 70.78
     - 100.00
   * - first_beat_outbound_rate_pct
     - 89.70
     - 95.97
   * - first_beat_inbound_rate_pct
     - 71.90
     - 100.00
   * - aligned_outbound_rate_pct
     - 92.45
     - 100.00
   * - offset31_outbound_rate_pct
     - 91.14
     - 98.11
   * - offset31_inbound_rate_pct
     - 75.49
     - 100.00
   * - outbound_transit_ns
     - 12.11
     - 12.11
   * - inbound_transit_ns
     - 15.49
     - 15.49

The cycle counts below come from monitors bound into ``qde_link_tx``,
``qde_tag_tracker``, ``qde_in_drain`` and the bench's fabric model, in a copy
of the sources in the build folder. The monitors are not committed. They count
the workload's 4 us rate window, which is 3,125 link cycles and 4,000 core
cycles, and each cycle is counted under exactly one cause. The monitored
builds give the same FIGURE lines as plain builds of the same sources.

Outbound
--------

At 313983e the 128-row ring held the outbound rate. The tag tracker had a read
ready in every cycle of the window, but in 3,287 of the 4,000 cycles it waited
for free staging rows, and it never waited for a tag. On average 29.2 of the 32
tags were out, and a freed tag waited 13.4 cycles for its next read. The link
side had no row to send in 273 link cycles, and never waited for credit or for
an entry record. With 144 rows the wait for rows falls to 1,680 cycles, the
tags are all out in 3,468 cycles, and the link side lacks a row in 108 link
cycles.

.. list-table:: Link transmitter, link cycles of the workload window
   :header-rows: 1

   * - Cycle
     - 313983e
     - 912819f
   * - beat sent
     - 2,852
     - 3,017
   * - row not yet committed
     - 206
     - 85
   * - row committed, its staging read not yet back
     - 67
     - 23
   * - waiting for a frame's entry record
     - 0
     - 0
   * - no transmit credit
     - 0
     - 0
   * - sent-row queue full
     - 0
     - 0

.. list-table:: Tag tracker, core cycles of the workload window
   :header-rows: 1

   * - Cycle
     - 313983e
     - 912819f
   * - read issued
     - 713
     - 756
   * - next read waits for a tag
     - 0
     - 1,564
   * - next read waits for a tag and for rows
     - 0
     - 1,180
   * - next read waits for rows
     - 3,287
     - 500
   * - no read ready (waiting for an entry)
     - 0
     - 0
   * - read request port busy
     - 0
     - 0
   * - all 32 tags out (counted apart)
     - 0
     - 3,468

What holds 912819f at 96.54% is the time a tag takes to come back, and the
entry sizes play no part. The workload's reads carry 128.00 bytes each on
average, because a 256-byte entry always splits into two reads. Full rate with
32 tags then needs each tag back every 32 x 128 / 25 = 163.84 ns. The
measured mean is 169.66 ns, so

::

   32 x 128 B / 169.66 ns = 24.14 GB/s, which is 96.57% of 25 GB/s (96.54% measured)

The 169.66 ns are 165.88 ns from a request's acceptance to its last beat and
3.78 ns from the last beat to the tag's next request. The applied latency is
159 ns, so a read's beats waited 6.88 ns on average behind other reads. The
bench's fabric returns one read at a time, one beat per core cycle, in the
order in which the reads fall due, and data and line beats kept the return
port busy in 94.5% of the window's cycles. The bench's ``read_latency_ns``
figure is the smallest latency seen (159.00), not this mean. The block's
own share, 3.78 ns, is within the 4.84 ns budget but above the 3.3 ns that the
specification expects, because a freed tag waits while the next read is short
of rows or while another tag is idle. It took exactly three cycles in 527 of
the 755 reuses.

.. list-table:: Tag round trip at the host port pins, data reads of the workload window
   :header-rows: 1

   * - Figure
     - 313983e
     - 912819f
   * - data reads issued
     - 713
     - 756
   * - bytes per read
     - 128.02
     - 128.00
   * - request to last beat, mean
     - 160.48 ns
     - 165.88 ns
   * - request to last beat, largest
     - 172 ns
     - 185 ns
   * - last beat to the tag's next request, mean
     - 13.43 ns
     - 3.78 ns
   * - reuses after exactly three cycles
     - 0 of 713
     - 527 of 755
   * - request to the tag's next request, mean
     - 173.89 ns
     - 169.66 ns
   * - return port cycles with a beat (data and line)
     - 3,518 (88.0%)
     - 3,780 (94.5%)

The first-beat definition gives the same picture. Its reads take 167.27 ns to
the last beat and the tags come back every 170.64 ns, which gives 96.02%
against the measured 95.97%.

To check the cause, the workload was run once more on 912819f with a copy of
the bench whose workload applies 153 ns instead of 159 ns (``tb/run.sh
workload``). The reads then took
158.77 ns to their last beat, the tags came back every 164.64 ns, and the
outbound rate was 99.52% (FIGURE ``read_latency_ns`` 153.00). At that latency
the next read waited for rows alone in 1,705 cycles.

The aligned run reaches 100.00% with 127.96 bytes per read and a tag period of
exactly 163.84 ns, because its reads wait only 0.33 ns for the return port.
The offset31 run (258-byte entries at offset 31, 129 bytes per read) waits for
rows in 3,318 cycles and never has all tags out, so its 98.11% is held by the
staging ring. That loop was not broken down further. Each of its entries is a
frame of its own, which the link sends in nine beats (11.52 ns), so the host
port has time for the entry's eleven beats and neither direction meets the
channel limit that the specification gives for these sizes.

Inbound
-------

At 313983e the drain waited for an entry in 968 core cycles, because a queue
read its next descriptor line only after taking the last entry of the line
before. The write channel held it in 821 cycles. The read-ahead removes the
waits for lines, and what is left is 16 cycles in which a take was still open.
Held status words and the data-first arbiter cut the cycles in which the write
port did not take the drain's beat from 555 to 415. An entry whose last bytes
reach into the next beat sends that beat in a second step, which costs about
one cycle an entry at both commits (266 and 387 cycles, against about 276 and
398 entries placed at eight rows an entry).

.. list-table:: Inbound drain, core cycles of the workload window
   :header-rows: 1

   * - Cycle
     - 313983e
     - 912819f
   * - placing a row
     - 2,211
     - 3,182
   * - waiting for an entry
     - 968
     - 16
   * - held, write port register not taken
     - 555
     - 415
   * - held, entry's last beat sent in two steps
     - 266
     - 387
   * - no committed row
     - 0
     - 0

At 912819f the link holds the inbound rate at 100.00%, but the drain has little
margin. It is never without a committed row in the window and has no idle
cycle. The committed rows beyond its sixteen rows of side data fall from 70 at
the window's start to 13 at its end, so it drains a backlog left from the
start of the run about 57 rows (1.8%) faster than the link fills it. At
313983e the same count stays between 101 and 112 rows, with the staging full.

Fabric model at the exact latency
---------------------------------

A copy of the bench's fabric model that pins every read's last beat at 159 ns
after acceptance, and books the return port back from those deadlines, was
tried on branch work-fabric (commit 924e52f). It cannot serve this interface.
Beats of different reads never interleave on the return port, and the engine
often issues reads on consecutive cycles (205 of the workload's 1,600 reads
follow the previous one by one cycle), so a read fits only if it was accepted
at least as many cycles after the one before as that read has beats. On the
workload's own trace, no order of whole reads keeps more than 1,292 of the
1,600 deadlines (1,290 of 1,440 in aligned, 1,296 of 1,612 in offset31). That
model is therefore not used. The workload keeps the fabric model above and
prints the largest and mean latency to the last beat beside the smallest
(commit 6f8592b on the same branch, merged): 159.00, 185.00 and 165.10 ns,
with the rates unchanged at 96.54% and 100.00%.

The outbound goal therefore stays open with its cause. The engine is within
its own per-tag budget (3.78 ns against 4.84 ns), and the shortfall is the
fabric model's return port, which is busy 94.5% of the window and makes reads
wait 6.9 ns on average. With every read at 159 ns to its last beat, Little's
law gives 32 x 128 / (159 + 3.78) = 25.2 GB/s, above the link rate.

Not measured
------------

Only seed 1 was run. No run has more than eight queues each way, and the
return port wait was measured only with the bench's fabric model, which
returns reads in order of their due time. The rows loop of
the offset31 run was not broken down. The unit benches, the other top-level
runs, the netlist benches and the sign-off were not run, because neither the
RTL nor the bench changed.
