Abakan-QDE design review
========================

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it. Each row below is a fault shown
by a failing case, the fix that the specification now carries (or the reason
for none), and the testbench run or check that covers it.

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
     - Twelve descriptor tags (32 to 43) for the 8.3 needed.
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
     - Outstanding tags are discarded and freed at their last beat, the
       staging restarts after the discards return, and the core counts as in
       reset until its sweep ends.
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
