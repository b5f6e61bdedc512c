Abakan-QDE design review
========================

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it. Each row below is a fault shown
by a failing case, the fix that the specification now carries (or the reason
for none), and the testbench run or check that covers it.

Rows DR-19 to DR-26 come from the same kind of review of a later change to the
architecture: read latency counted to the last beat with 144 outbound staging
rows, the inbound read-ahead into freed prefetch rows, and held status words
with data-first write arbitration. The specification and the RTL carry the fixes
given here, and the figures quoted are those of the RTL of commit 0781aa4.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - The link side read nine staging rows to send eight beats of a
       256-byte entry at offset 8, so the link ran at 88.9% (80.6% at 258
       bytes, offset 31).
     - serious
     - Bytes are packed on the core side. Each return beat is rotated and
       written into its two packed rows in one cycle, with a row address and
       mask per macro, and the link side reads one row per beat.
     - workload, offset31, random
   * - DR-2
     - Four descriptor tags held each direction near 48%, because both
       directions need a line every 20.48 ns, each held about 169 ns.
     - serious
     - Sixteen descriptor tags (32 to 47) for the 8.3 needed on average and
       the 16 of both directions' peaks together.
     - workload
   * - DR-3
     - 32 tags and 4 KB of staging do not cover 159 ns of read latency. Three
       reads per unaligned entry gave 65%, and the staging loop about 92%.
     - serious
     - Reads of up to five beats keep every 256-byte entry at two tags. The
       staging loop still ends full rate near 143 ns, which no change within
       the requirements' tags, read size and macros removes. The
       specification states the tolerance, the runs report the rate at
       159 ns, and a shortfall is listed with its figure.
     - workload, aligned
   * - DR-4
     - Interrupt messages were missing from the host write budget. One
       message per entry each way needs 117% of the write channel.
     - serious
     - Requests of one queue fold into its unsent message, at most one
       message is sent per 128 ns, and the first status word of a half line
       is held for its partner, 98.4% in all.
     - workload
   * - DR-5
     - Entries of 258 to 324 bytes at their worst offsets need more than
       32 GB/s on a host channel (11 beats in 10.32 ns at 258 bytes, offset
       31).
     - serious
     - None, because the port's raw bandwidth is short. The specification
       names the sizes and the run reports the rate.
     - offset31
   * - DR-6
     - Three units rewrote word 1 of the state table from earlier reads. A
       take and a completion of one queue two cycles apart restored a stale
       cursor, so entries moved twice or a doorbell was lost.
     - serious
     - One read-modify-write stage applies field updates, forwards between
       back-to-back updates of one queue, and alone writes the pending flag.
       A take decides in its merge whether it dispatches.
     - rmw model, collide
   * - DR-7
     - Gray pointers jumped by more than one step. After an out-of-order fill
       the commit pointer went from 43 to 72, and small entries moved a count
       by four in one cycle.
     - serious
     - Every Gray pointer steps by at most one per cycle, and per-entry
       status crosses in record queues.
     - small (assertion in the staging), random
   * - DR-8
     - A reset of one domain lost or corrupted work. Returns for freed tags
       landed in reused rows after a link reset, and registers written right
       after a core reset were erased by the sweep.
     - serious
     - Outstanding tags are discarded and freed at their last beat, a
       discarded return writes nothing, and the core counts as in reset until
       its sweep ends.
     - reset_core, reset_link, reset_fab
   * - DR-9
     - Poison kept per beat charged an uncorrectable error to the wrong
       entry, because a packed beat holds bytes of two entries.
     - serious
     - One poison bit per 64-bit staging word. Every entry with a byte in a
       poisoned word fails, and the link side returns a status per entry.
     - ecc
   * - DR-10
     - With its test enable tied to ``scan_en``, the controller's gate passed
       a 0 to 500 ps pulse, and the fabric controller's pulses came 12 to
       22 ns after ``scan_en`` fell.
     - serious
     - The output is the OR of gated ``scan_clk`` and the PLL clock gated by
       the pulse counter, with no test enable on either gate. The tester holds
       ``scan_en`` low for 32 ns.
     - controller pulse simulation with the ``scan_en`` phase swept
   * - DR-11
     - The transit budget left out waits: the commit pointer wait after an
       early return, and an inbound queue waiting 160 ns for its next line.
     - serious
     - Stage counts corrected. Transit counts from the latest arrival of the
       beat's bytes and every earlier byte of its frame, and is measured with
       inbound entries already read.
     - transit
   * - DR-12
     - The prefetch buffer did not fit beside the AHB strip, the staging read
       side is reached over the pair on M6 only, the stock platform bars scan
       flops and ICG cells, and a clock tree estimate reached 400 ps.
     - minor
     - Prefetch buffer across the mid-line and the AHB strip in the north-east
       corner. The M6 crossing is stated, the flow allows scan flops and ICG
       cells, and clock wires go on M5 and above.
     - placed floorplan check, clock tree report
   * - DR-13
     - Two valid bits per row cannot track three reads that share a row. A
       row whose middle read returns last commits with a stale byte and good
       check bits.
     - serious
     - Each row counts the bytes written into it, and it commits only when
       every reserved byte is in, whatever the order of the reads that share
       it.
     - random (middle read returned last), small; out_fill unit bench (a
       word shared by three reads in all six orders)
   * - DR-14
     - A line read while only its first entry was posted later served the
       old contents of the other three entries.
     - serious
     - Each line keeps the producer cursor from the time its read was
       issued. Later entries are not taken from it, and the line is read
       again.
     - collide
   * - DR-15
     - A frame for a queue with no posted entry made the inbound drain wait
       forever, and the shared staging blocked every other queue.
     - serious
     - The frame is dropped through its end with its credits returned, and
       RX_DROPPED and DROP_QUEUE are set. The drain waits only for a posted
       entry whose line is still being read.
     - random, registers
   * - DR-16
     - After a core reset alone, credits of flushed inbound rows were lost,
       or a fresh 128 overran the staging.
     - serious
     - The link side discards arriving beats until the first sof after the
       core is ready, and returns one credit for every flushed row and
       discarded beat.
     - reset_core
   * - DR-17
     - A staging word was written once per tag boundary, 11 writes to one
       macro per entry, which held the outbound rate to 93%.
     - serious
     - Five-beat reads leave an unaligned 256-byte entry two reads, so one
       shared word inside it. Its two pieces are written under the bit mask,
       and the fill unit bench measures at most 9.4 writes on the busiest
       macro per entry with out-of-order returns, against 10.24 cycles.
     - workload; out_fill unit bench (worst alignment)
   * - DR-18
     - The plan accepted 92% and 65% at 159 ns where full rate is required.
     - serious
     - Five-beat reads bring unaligned entries to two tags. Sixteen more
       staging rows in flops would move the staging limit to about 163 ns.
       The workload run measures 89% outbound with 128 rows, so the extra
       rows and an earlier tag release are needed and are open.
     - workload, aligned
   * - DR-19
     - The data tag budget holds only where an entry gives each tag about
       127 bytes or more, because at 159 ns a tag is away for 162.3 ns. A
       325-byte entry at offset 0 is 11 beats and so three reads of at most
       five beats, 108 bytes a tag. The tags then hold full rate only up to
       about 135 ns and give about 85% at 159 ns (481 bytes at offset 0 take
       four reads and give about 95%). Entries of 300 to 380, 450 to 507 and
       610 to 633 bytes fall short at some offset where the host channels
       still have room, and none of them is listed below full rate.
     - serious
     - None, since a tag carries a read of at most 128 bytes and 11 to 15
       beats always take three reads. The specification lists these sizes
       below full rate with their tolerance. size325 measures 92.29%.
     - size325, which reports the outbound rate of 325-byte entries at
       offset 0 as ``size325_outbound_rate_pct``
   * - DR-20
     - A link reset comes in mid-workload. The flush marks the reads in flight
       discarded, but nothing drops a read that has been split off a
       dispatched entry and still waits in the tag tracker. At 159 ns each
       tag is away 162.3 ns of every 163.84 ns, so such a read nearly always
       exists. The first discarded return frees a tag, the tracker hands it
       to that read in the same cycle, and the read is issued undiscarded for
       an entry that completes with RESET. Its return is then written into
       the staging after the flush, with no entry record behind it.
     - serious
     - A link flush clears the tracker's split and next-read stages and
       blocks issue until the staging reservation restarts, so a tag freed by
       a discarded return goes to no read. The specification now states it.
     - reset_link, with the reset timed while all 32 data tags are out, so
       that a read nearly always waits for a tag. It checks that no read of
       an entry that completes with RESET follows the flush and that the
       first frame after the reset holds only its own bytes.
   * - DR-21
     - The sixteen flop rows add 4,096 data flops and 64 poison flops, at
       least 1,500 um2 as SDFHx1 cells and about 2,000 um2 with a hold
       multiplexer per bit, before the read multiplexer. The specification
       gives neither the area nor its effect. In the frozen outline (41,583
       um2 of core, 17,982 um2 of cells in the third routed pass) the
       utilization rises from about 53% to between 56.5% and 58%, and the core
       clock tree, at 342.4 of 350 ps, gains about 4,100 sinks.
     - minor
     - The Floorplan section gives the added area and clock sinks. The RTL
       of 0781aa4 places in the frozen outline with the cells filling 66.9%
       of the free rows, and its trees are judged at global routing. Fewer
       flop rows stay the smaller change if the outline fails, since 137
       rows are needed at 159 ns.
     - synthesis, placed floorplan check and clock tree report of the
       changed RTL
   * - DR-22
     - Read latency is now counted to the last beat, but every recorded rate
       (89.70% outbound at 159 ns) was measured with 159 ns to the first
       beat. A bench that keeps that model gives a five-beat read 4 ns more,
       so the tags alone hold the outbound rate near 98 to 99% even with 144
       rows, and the old and new figures cannot be compared.
     - minor
     - The bench's fabric model counts to the last beat as the interface
       document now states, the workload reports the applied latency to both
       the first and the last beat, and the earlier figures are marked as
       counted to the first beat.
     - workload, aligned
   * - DR-23
     - Only the take that leaves exactly two usable entries issues the
       read-ahead. With eight inbound queues and the drain at 91% of the link
       rate (the write channel limit that the specification expects), a
       queue takes an entry every 90 ns. The read of line 1, issued at the
       take of entry 1, returns at about 260 ns, before entry 3 is taken at
       270 ns, so entry 7 is left out. The second read returns at about 530
       ns and brings the queue to two usable entries without a take, so no
       take leaves two. Line 2 is read only at the take of entry 7 (630 ns),
       and entry 8 waits 80 ns with every frame behind it. Stepping the
       stated rules gives about 82% instead of 91%, and 90% with nine queues
       at full rate. It happens whenever a queue takes entries more than
       85 ns apart.
     - serious
     - A take that leaves one or two usable entries issues the read-ahead,
       and so does a poll of an inbound queue that holds two or fewer with
       at least three posted past its cursor. queues9_12 measures 98.56% at
       nine queues and 97.02% at twelve.
     - workload, queues9_12 (nine and then twelve inbound queues in turn),
       and the fetcher's unit bench with a second read that returns after
       the take that left two usable entries
   * - DR-24
     - The specification states that second reads of a line cost read
       bandwidth but no rate. With 18 inbound queues in turn at full rate
       every inbound line is read twice, and the read returns then need 9 +
       0.5 + 0.5 + 0.5 = 10.5 beats per 10.24 ns (102.5%, as the Budgets
       table shows), so unaligned outbound entries run at 97.3% at most. The
       line reads need 12.4 descriptor tags, and twelve tags held 169 ns
       serve at most 97% of them. A steady shortfall grows without end, so
       the lead of an inbound read cannot absorb it.
     - serious
     - Listed below full rate (Cases below full rate, Second reads). Reading
       only the free half lines and two more descriptor tags would remove
       it and are not built. queues18 measures 84.96% outbound and 91.10%
       inbound. The estimate held each line read 169 ns, and the run's
       cycle account measures 184.3 ns, so twelve tags serve 89%, and ten
       of its 18 queues take through the state table stage
       (``runs/queues18_trace.rst``).
     - queues18 (18 inbound queues in turn and unaligned outbound entries),
       which reports both rates
   * - DR-25
     - An inbound queue has an uncorrectable word in entry 5 of line 1. The
       read-ahead of line 1, issued at the take of entry 1, fails about
       170 ns later and clears ENABLE. With takes 90 ns apart, entry
       3 is taken at about 180 ns and is answered ``take_none``, so its frame
       is dropped with RX_DROPPED although entry 3 was posted and read clean.
       Before the change line 1 was read only after entry 3 was taken.
       Whether entry 3 is served now rests on a 10 ns race that a testbench
       cannot predict from the interface document. An error in an entry that
       the read does not write is also ignored, while the interface document
       still says that such a line sets DESC_ERROR.
     - serious
     - The stop takes effect when the fetch cursor reaches the first entry
       that the failed read should have brought, so the usable entries
       before it are still served. The interface document states when an
       error in an entry that a read left out is reported.
     - ecc, with a failed read-ahead on an inbound queue whose two usable
       entries still have frames to come, and the fetcher's unit bench
   * - DR-26
     - Every register write other than a doorbell now clears a queue's
       usable rows, so after a Q_BASE write to an enabled inbound queue its
       next entries are read again from the new base. The interface document
       still states that such a write leaves the entries already read as
       they were read. The specification also does not say whether writes to
       CTRL and INT_ADDR clear the rows of every queue.
     - minor
     - The specification names Q_BASE and Q_CFG as the writes that clear a
       queue's rows, and the interface document gives the outcome.
     - collide, with a Q_BASE_LO write that moves the ring of an enabled
       inbound queue whose next entries are already read, and moves of every
       queue's ring while its line read is in flight
