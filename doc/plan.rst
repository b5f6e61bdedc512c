Abakan-QDE specification
========================

Abakan-QDE is the queued descriptor I/O engine of one channel link of the
mainframe processor's channel subsystem. The processor carries eight engines,
and this is one of them. It moves data between host memory, reached over a
256-bit memory-fabric port on the west edge, and the channel link layer,
reached over a 256-bit credit-based stream each way on the east edge. Host
programs post rings of 16-byte scatter-gather entries in memory and ring a
doorbell over AHB-Lite on the north edge. The engine fetches the entries,
moves each entry's bytes, writes the entry's status word back once its last
byte has been accepted, and then posts an interrupt message if the entry asks
for one.

What is seen at the ports and registers is given in the Abakan-QDE interface
document, and this specification does not repeat it. Here you find the units,
their pipelines, the memories, the budgets and the physical plan.

The block is built flat in ASAP7, as one level named ``qde`` with the top
module ``qde``, at 1.0 GHz on the core clock. It holds about 50,000 standard
cells (an estimate until the first synthesis) and ten SRAM macros.

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source port
     - Period
     - Controller
     - What it clocks
   * - ``core_clk``
     - ``core_pll_clk``
     - 1.000 ns
     - core
     - host port, scheduler, fetcher, tag tracker, both rotators, completion,
       core side of both staging instances
   * - ``link_clk``
     - ``link_pll_clk``
     - 1.280 ns
     - link
     - link transmit and receive, link side of both staging instances
   * - ``fab_clk``
     - ``ahb_hclk``
     - 4.000 ns
     - fabric
     - AHB-Lite slave and its registers
   * - ``scan_clk``
     - ``scan_clk``
     - 10.0 ns
     - none
     - shift in every domain

The functional clocks are asynchronous to each other. Setup uncertainty is 3%
of each period (30, 38.4 and 120 ps, and 300 ps on ``scan_clk``) and hold
uncertainty is 8 ps. Setup is closed at SS (0.63 V, 100 C), and hold at SS and
FF, in every mode.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Timed clocks
   * - func
     - 0
     - 0
     - ``core_clk``, ``link_clk``, ``fab_clk``
   * - shift
     - 1
     - 1
     - ``scan_clk`` through every controller. The PLL clocks time only the
       controllers' own flops.
   * - capture
     - 1
     - 0
     - ``core_clk``, ``link_clk`` and ``fab_clk`` at full frequency, one
       domain per pattern

Each functional clock enters through its own on-chip clock controller
(``qde_occ``, three instances). The controller's output is the OR of two
gated clocks: ``scan_clk`` gated by ``test_mode & scan_en``, and the PLL clock
gated by ``!test_mode | pulse_enable``. Both gates are latch-based ICG cells
(``ICGx4_ASAP7_75t_SL`` behind ``qde_clock_gate``) with the test enable tied
low, so no select switches under a live clock. The OR is one cell behind
``qde_clock_or`` (``OR2x6_ASAP7_75t_SL``). Both are the strongest SLVT cells of
their kind, because they sit at the root of each tree and their delay counts
in the 350 ps of insertion.

The controller's own flops have no reset and sit off the scan chains. Three of
them synchronize ``scan_en`` to the PLL clock, and a small counter makes the
pulses. While the synchronized ``scan_en`` is high, the counter re-arms. When
``scan_en`` falls in test mode and the controller's ``occ_sel`` bit is set,
``pulse_enable`` is high for exactly two PLL cycles and then stays low until
``scan_en`` has risen and fallen again. The other two controllers hold their
outputs low. The tester keeps ``scan_en`` low for at least eight cycles of the
slowest selected PLL clock (32 ns when the fabric controller is selected) and
``scan_clk`` low meanwhile. The synchronizer takes up to four PLL cycles and
the pulses two, which leaves two cycles of margin.

A simulation of each controller through shift, capture and back to shift
shows exactly two full-width pulses per capture and no runt pulse, with the
phase of the ``scan_en`` fall swept across the PLL period. It reports the
pulse widths.

Units and pipelines
-------------------

Every unit registers its outputs. At 1 GHz at SS, no path between flops is
deeper than about 22 ASAP7 gate levels. The SEC-DED decode of four words takes
one stage, the 32-byte rotator one stage, and the merge with its byte masks
one stage.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 10 68

   * - Module
     - Domain
     - Function
   * - ``qde_ahb_slave``, ``qde_regs``
     - fabric
     - AHB-Lite slave and the fabric-domain registers. Core-register accesses
       cross by ``qde_handshake``.
   * - ``qde_reg_core``
     - core
     - CTRL and INT_ADDR, and the register command path to the scheduler
   * - ``qde_scheduler``
     - core
     - round-robin poll of the 64 queues, owner of the state table port, its
       read-modify-write stage and the pending flags
   * - ``qde_desc_fetch``
     - core
     - descriptor line reads, the prefetch buffer and its per-queue line state
   * - ``qde_tag_tracker``
     - core
     - data tags and descriptor tags, staging reservation, and the annotation
       of every return beat with its staging position
   * - ``qde_host_port``
     - core
     - read requests, return beats and the write arbiter
   * - ``qde_out_fill``
     - core
     - SEC-DED check and correction of returns, the rotator and the packed
       fill of the outbound staging
   * - ``qde_link_tx``
     - link
     - in-order drain of the outbound staging, check bit generation, transmit
       credits and acceptance records
   * - ``qde_link_rx``
     - link
     - check of received beats, in-order fill of the inbound staging, receive
       credits and the discard after a core reset
   * - ``qde_in_drain``
     - core
     - rotation of frame bytes to each entry's buffer, check bit generation and
       write beats with enables
   * - ``qde_staging``
     - both
     - 128 rows of 32 bytes a direction in four two-clock macros, Gray
       pointers and a poison bit per 64-bit word (two instances)
   * - ``qde_async_fifo``
     - both
     - record queues beside the staging: entry records to the link (20 bits,
       32 deep) and acceptance records back (2 bits, 16 deep)
   * - ``qde_completion``
     - core
     - status writes in ring order and interrupt messages
   * - ``qde_occ``, ``qde_reset_sync``, ``qde_sync``, ``qde_clock_gate``,
       ``qde_clock_or``
     - each
     - clock controllers, reset synchronizers, two-flop synchronizers and clock
       cells behind wrappers

Scheduler and state table
~~~~~~~~~~~~~~~~~~~~~~~~~

The state table holds two 64-bit words per queue in one ``fakeram7_128x64``.
Word 0 holds ring base bits 55:6. Word 1 holds the producer, fetch and
completion cursors, SIZE_LOG2, INBOUND, ENABLE and ring base bits 63:56, so a
dispatch needs only word 1.

.. list-table:: State table word 1
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - producer cursor
   * - 31:16
     - fetch cursor
   * - 47:32
     - completion cursor
   * - 51:48
     - SIZE_LOG2
   * - 52
     - INBOUND
   * - 53
     - ENABLE
   * - 61:54
     - ring base bits 63:56

Three units change word 1, and the macro has no write mask. Every change
therefore goes through one read-modify-write stage as a field update:

- a doorbell sets the producer cursor,
- a take advances the fetch cursor by one when it is behind the producer
  cursor and the entry lies in the queue's valid line before its snapshot,
- a completion advances the completion cursor by one or two, and
- a register write replaces its own fields (word 0 goes through the same stage).

An update that enters in cycle ``t`` reads the macro in ``t``, merges in
``t+1`` and writes in ``t+2``. The port is single, so an update may not enter
in a cycle whose port is taken by an earlier write, which allows two updates in
every four cycles. An update of a queue that enters one cycle after another
update of the same queue reads a word that is about to be overwritten, so its
merge takes the earlier update's result from the write register instead. This
forwarding is the only bypass, and there is no other stall.

The pending flag of a queue (64 flops) is written only in the write cycle of
this stage, as producer not equal to fetch of the word being written.

An inbound take is answered from flops, so that a frame waits as little as
possible for its entry. In the cycle the request is accepted, the scheduler
decides it from the queue's enable, direction and pending flags and the
fetcher's line state (a valid line whose next slot lies below its snapshot),
reserves that slot, and reads the prefetch row in the next cycle. The answer
comes three cycles after the request. The fetch cursor advance is booked and
applied afterwards, in order, by the read-modify-write stage, which stays the
only writer of word 1 and of the pending flags. While a booking of a queue
waits, polls, slow takes and register line operations of that queue are held,
so no one reads a fetch cursor that is about to move. Back-to-back takes of one
queue join into one booking. A take whose entry is not in a valid line goes
through the stage and is answered when the line arrives. A take of a disabled,
outbound or empty queue is answered ``take_none`` in one cycle.

An outbound take decides in its merge, from the forwarded cursors, whether it
dispatches, because the poll can start a second take of a queue before the
first has cleared its flag. A take that finds nothing to dispatch writes the
word back unchanged and cancels the dispatch.

The poll visits the queues round robin and skips a queue whose pending flag is
clear, or which is disabled, or which waits for its line. For an outbound queue
it issues takes until the frame's EOF entry has been taken, then moves on,
because outbound frames are never interleaved. For an inbound queue it only
reads descriptor lines ahead, and takes happen when ``qde_in_drain`` asks.

The queue whose frame is open holds the frame lock until its EOF entry is
taken. That queue stays eligible for polls, takes and line reads while it or
the engine is disabled, so a disable in the middle of a frame lets the frame
finish. A failed descriptor line (a stop from the fetcher), or a Q_CFG write
that sets INBOUND, turns the lock into an abort instead. The scheduler then
sends an abort record in place of the next entry, and the rest of the frame
stays posted.

After a core reset the scheduler writes 0 to all 128 words, one per cycle,
before it accepts any update.

Descriptor fetcher
~~~~~~~~~~~~~~~~~~

The prefetch buffer (``fakeram_256x128``) holds one line of four entries per
queue. Row ``4q + slot`` holds ``{buffer address[63:0], length minus one[11:0],
flags[1:0], line address bits 55:6}``. Per queue, flops hold the line state
(EMPTY, FETCHING or VALID) and the producer cursor as it was when the line read
was issued. Entries at or past that snapshot are not dispatched from the line,
and the line is read again for them. Without the snapshot, a line read while
only entry 0 was posted would later serve the stale entries 1 to 3.

A line read takes a descriptor tag (32 to 43) and two beats. The return is
checked and corrected, written to the buffer two rows per beat, and the line
becomes VALID after its last beat. A line with an uncorrectable word or a
read error is dropped, sets DESC_ERROR, and clears the queue's ENABLE through
the read-modify-write stage.

Outbound path
~~~~~~~~~~~~~

The tag tracker takes the dispatched entries of a frame in ring order and
gives each entry its packed byte position in the frame. It splits the entry
into reads of at most five beats, reserves the staging rows of each read when
the read is issued, and pushes an entry record to the link side. Every frame
starts at a row boundary, and the rest of its last row is padding.

``qde_out_fill`` has two stages: decode and correct, then rotate by the read's
constant shift and merge. Each staging macro takes its own row address and bit
mask, so one rotated beat can land in two rows in one cycle. A word split
between two beats of one read is completed through a carry register and
written once. A word shared between two reads is written in two pieces, each
under the bit mask when its read returns, in either order. Each row keeps a
count of the bytes written into it, and the frame's padding is added when its
last read arrives. The commit pointer steps over a row when its count reaches
32, one row per cycle at most, so a row shared by three reads that return in
any order commits only when every reserved byte is in. Each row also keeps its
four poison bits until it is complete, and every piece write carries them, so
the last write of a word leaves the right poison in the staging.

A return beat covers at most five word positions, and only the first and the
fifth can fall in the same macro. The second of those waits in one of two
spill slots until its macro has a free cycle, and it joins the neighbouring
read's piece of the same word when that arrives first. The unit bench measures
at most 9.4 writes on the busiest macro per unaligned 256-byte entry with
out-of-order returns, against 10.24 cycles per entry at the link rate. The
input ready is registered and falls only when the spill slots could overflow.

``qde_link_tx`` reads one row per frame beat as soon as the synchronized commit
pointer passes it, generates check bits and sends a beat per credit. It does
no byte shifting. It compares the synchronized pointer in Gray code with Gray
copies of its next two rows, kept in flops, so no decode stage follows the
synchronizer. When the beat that holds an entry's last byte is sent, it
pushes an acceptance record with the entry's status.

An abort record ends a frame cut by a failed descriptor line. When the cut
falls inside a row, the tag tracker pads that row so that it commits, and
``qde_link_tx`` sends it as an ordinary beat without eof before the abort beat.
The entries that end in that row are therefore accepted only once their bytes
have left, and the row's leftover poison is not carried into the next frame.

Inbound path
~~~~~~~~~~~~

``qde_link_rx`` checks each received beat and writes it in order into the
inbound staging with its row data (queue, sof, eof, byte count, abort). It
returns one credit per freed row. ``qde_in_drain`` reads the rows, asks the
scheduler for an entry at each frame start and whenever the open entry is
full, rotates the bytes to the entry's buffer address, generates check bits
and sends write beats with enables. A frame for a queue without a posted entry
is read and dropped, so the staging never waits on a queue that cannot take
its frame. The drain waits only while the scheduler is still reading the
descriptor line of a posted entry.

A row is committed at the same link edge that writes it. This is safe because
the drain sees the commit pointer only through its two-flop synchronizer, by
which time the row has been stable for longer than the 1 ns bound on the
crossing. The drain compares the synchronized pointer with its own pointers
in Gray code, so no decode stage follows the synchronizer.

The drain reads each committed row's side data on a port of its own, up to
sixteen rows ahead of the row being placed, and keeps it in flops. The data
rows follow in a window of four. A scanner works on the side data alone and
decides where entries are needed. It waits at a row that needs an entry until
the answer comes, and afterwards steps over two rows per cycle while the open
entry has room for both. It therefore runs ahead of the placement again after
each take and asks for the next frame's entry while the current frame is
still being placed, so the four cycles of a take are hidden whenever the
staging holds the next frame.

An entry that an abort beat closes, or that a new frame closes before its
frame's eof, can have every placed byte already written. The drain then ends
it with a silent beat. This is a closing beat with no byte enabled that takes
its turn in the port's write register and counts as accepted when it leaves
it, but is never presented to the fabric, so the entry's status write still
follows its last data beat. Only an entry that a link reset closes before its
first byte gets a presented beat with no byte enabled, as the interface
document states under Resets.

Completion unit
~~~~~~~~~~~~~~~

The completion unit keeps the outbound entries in dispatch order, pairs each
with its acceptance record, and receives inbound entry records from the drain.
It writes status words in ring order per queue, combines the two entries of a
half line when both are complete by the time the write is granted, and only
then advances the completion cursor through the read-modify-write stage.
Interrupt requests set one flag per queue. The message sender serves the flags
round robin, one message per 64 cycles at most, once the status write that
raised the flag has been accepted.

The write arbiter in ``qde_host_port`` alternates between inbound data beats
and the completion unit's beats while both wait. The completion unit sends a
due message ahead of status writes and alternates between outbound and inbound
status writes.

Memories
--------

The macros have no spare bits, so check bits never travel through them. Every
ingress checks and corrects each 64-bit word, and every egress generates new
check bits. A poison flop per staging word carries an uncorrectable error
across. The macros' own Verilog views are missing or have the wrong pins, so
the project keeps its own model of each in ``models/``.

.. list-table:: Memories
   :header-rows: 1

   * - Instance
     - Macro
     - Count
     - Organization
     - Clocks
   * - state table
     - ``fakeram7_128x64``
     - 1
     - two words per queue
     - core
   * - prefetch buffer
     - ``fakeram_256x128``
     - 1
     - four 128-bit rows per queue, one entry a row
     - core
   * - outbound staging
     - ``fakeregfile_128x64``
     - 4
     - one 32-byte row across the four macros, word ``k`` in macro ``k``,
       written by core, read by link
     - core, link
   * - inbound staging
     - ``fakeregfile_128x64``
     - 4
     - as outbound, written by link, read by core
     - link, core

Every Gray-coded pointer steps by at most one per cycle of its own clock, and
the staging asserts that each changes by at most one bit per cycle. Per-entry
status crosses in record queues, never as a count that could jump.

Resets
------

Each domain has its own reset pin and a ``qde_reset_sync`` with asynchronous
assertion and release after two flops. In test mode the synchronizer is
bypassed. All other flops have synchronous resets. Each staging instance and
each record queue is reset on both sides by ``core_rst_n & link_rst_n``,
synchronized into each side's clock, so both sides empty together. The units
around them flush as the interface document states under Resets.

A flush marks every outstanding data tag discarded. A discarded return writes
nothing, a tag is freed only at its last beat, and the outbound staging
reservation restarts only after every discarded tag has returned. A frame cut
by a link reset is remembered as one queue and flag, and its remaining entries
up to EOF are taken and sent straight to the completion unit with RESET
status.

Budgets
-------

The link rate is 32 bytes at 781.25 MHz, 25.0 GB/s each way. A 256-byte entry
is eight link beats, 10.24 ns, and every budget below is counted per entry each
way in that time. The host port moves one 32-byte beat per core cycle on each
channel, 32 GB/s.

.. list-table:: Budgets at 256-byte entries, both directions at full rate
   :header-rows: 1
   :widths: 22 22 56

   * - Budget
     - Figure
     - Derivation
   * - read returns
     - 10 beats in 10.24 (97.7%)
     - 9 beats for an entry at an offset that is not a multiple of 32, and
       one 2-beat descriptor line per four entries in each direction (0.5 +
       0.5)
   * - host writes
     - 10.16 beats in 10.24 (99.2%)
     - 9 inbound data beats, one status beat per two entries in each
       direction (0.5 + 0.5), and one message per 64 ns (0.16). Without
       combined status writes it would be 109%, so combining is needed at
       full rate. It happens only when both entries of a half line are
       complete when the write is granted (see Cases below full rate).
   * - staging write port
     - 8.3 words in 10.24 per macro (81%)
     - each 64-bit word is written once, 32 words per entry over four macros
       and at most one shared boundary word per read
   * - state table port
     - about 9 cycles in 10.24
     - a take each way (2 + 2), a completion per two entries each way
       (1 + 1), line issue reads (1), doorbells and register accesses (about
       1), and forwarding stalls
   * - prefetch buffer port
     - 4 cycles in 10.24
     - one row write and one row read per entry each way
   * - descriptor tags
     - 12 for 8.3
     - one 64-byte line per 20.48 ns over both directions, each held about
       169 ns at 159 ns of latency, so 169 / 20.48 = 8.3
   * - data tags
     - 32 tags, about 157 ns
     - latency tolerance = tags x bytes per tag / 25 GB/s = 32 x 128 / 25 =
       163.84 ns. A tag also spends about 6.5 ns beyond the read latency (the
       beats of a five-beat read and the return of the tag), so full rate
       holds to about 157 ns (estimate).
   * - outbound staging
     - 128 rows, about 144 ns
     - 128 x 32 bytes / 25 GB/s = 163.84 ns, less about 20 ns of loop (see
       below), estimate
   * - outbound transit
     - about 12.4 ns of 16
     - see below
   * - inbound transit
     - about 14.8 ns of 16
     - see below

A staging row is reserved when its read is issued and freed when the link side
reads it. The loop that it makes without the read latency is about 20 ns (an
estimate): the request leaves in 2 ns, the last beat of a five-beat read comes
4 ns after the first, the fill takes 5 ns to commit, the commit pointer
crossing 2.6 ns, the link read 1.3 ns, the read pointer crossing back 3 ns, and
a reservation waits on average 2.5 ns for a whole read of free rows. With 128
rows, full rate therefore ends at about 163.84 - 20 = 144 ns, and at 159 ns
the rate is about 163.84 / (159 + 20) = 91%. Sixteen more rows in flops would
add 20.48 ns and move the end to about 163 ns. Whether they are added is open,
and the workload run's figure decides it. With them, the data tags become the
limit at about 99% at 159 ns.

.. list-table:: Outbound transit, from the return beat's arrival to the link beat's departure
   :header-rows: 1

   * - Stage
     - Time
   * - port flop, decode, rotate, merge, macro write, commit pointer
     - 5 core cycles, 5.0 ns
   * - wait for the next beat of the same read to complete a split word
     - 1 core cycle, 1.0 ns
   * - commit pointer synchronizer, compared in Gray code
     - 1 to 2 link cycles, up to 2.56 ns
   * - link read, check bits and port flop, departure
     - 3 link cycles, 3.84 ns
   * - total
     - about 12.4 ns (estimate)

.. list-table:: Inbound transit, from the received beat's arrival to the write beat's departure
   :header-rows: 1

   * - Stage
     - Time
   * - port flop, check, staging write and commit
     - 3 link cycles, 3.84 ns
   * - commit pointer synchronizer, compared in Gray code
     - 1 to 2 core cycles, up to 2.0 ns
   * - read issue and row read
     - 2 core cycles, 2.0 ns
   * - entry take at a frame start (request flop and three-cycle answer)
     - 4 core cycles, 4.0 ns
   * - rotate, check bits, port flop, departure
     - 3 core cycles, 3.0 ns
   * - total
     - about 14.8 ns (estimate)

Cases below full rate
~~~~~~~~~~~~~~~~~~~~~

Some cases cannot run at full rate with these ports and memories. The
interface document lists them with the runs that measure them.

Read latency. The outbound staging loop ends full rate near 144 ns and the
data tags near 157 ns, both below the 159 ns at which the workload runs. The
expected rate at 159 ns is about 91% with 128 rows. A shortfall is listed as a
miss with its measured figure.

Entries of 258 to 324 bytes. An entry of L bytes at offset o needs
``ceil((o mod 32 + L) / 32)`` data beats, and the descriptor lines of both
directions add one beat, all in L / 25 ns. This exceeds one beat per core
cycle from 258 bytes at offset 31 (11 beats in 10.32 ns, about 94%) up to 324
bytes. From 325 bytes every offset fits.

Descriptor lines. One line covers four entries, and its read takes the read
latency plus about 11 ns. One queue alone therefore moves about 1 KB per 170 ns
of 256-byte entries, and outbound full rate needs at least five active queues
(170 / 40.96 = 4.2). An outbound frame that crosses a line stops dispatch until
the next line arrives, because frames are not interleaved. An inbound queue
that receives more than four entries per descriptor round trip stalls the
inbound staging while the drain waits for its line.

The prefetch buffer holds one line per queue, so the next line of a queue is
read only after the last entry of its line has been taken. Inbound, the sender
sets the frame order, and the frame after a line crossing finds its line only
if it arrives one descriptor round trip (about 170 ns at 159 ns of latency)
after the frame that took the line's last entry. With Q inbound queues that
receive 256-byte frames in turn, the gap is (Q - 1) x 10.24 ns, so the
staging waits at every line crossing unless Q is at least 18. The workload's
eight queues make the drain wait nine times in the 4 us rate window, 96 to
100 core cycles each, which is 22% of the window. A second line per queue
would remove the wait, but the buffer's size is fixed by the requirements.

Write channel. The arbiter alternates between inbound data and completion
beats, so status writes rarely wait long enough for the other entry of their
half line. In the workload the two entries of a half line of an inbound queue
complete eight frames apart, and nearly every status word goes out alone
(7,117 write beats carry about 5,740 data beats, 137 messages and 1,280 status
words). The channel then needs about 9 + 1 + 1 + 0.16 beats per 10.24 ns with
both directions at full rate, which holds the inbound rate near 91% by
itself. In the workload the drain loses about 1.7 core cycles per frame to
status and message beats.

NUM_TAGS is 32. Each tag below 32 lowers the latency tolerance by 1/32
(5.12 ns).

Measured rates
~~~~~~~~~~~~~~

The testbench measured these figures with ``tb/run.sh`` on the RTL of commit
bbff387 (seed 1, a 1.0 ns core clock and a read latency of 159 ns). The
previous column is commit 4bfa412. The same runs on the RTL of commit 7f089ef
give the same figures.

.. list-table:: Measured rates and transit
   :header-rows: 1

   * - Run
     - Figure
     - Previous
     - Measured
     - Expected
   * - workload
     - outbound rate
     - 88.99%
     - 89.70%
     - about 91% (staging loop estimate)
   * - workload
     - inbound rate
     - 66.82%
     - 71.90%
     - at most 78% (line waits)
   * - aligned
     - outbound rate
     - 90.08%
     - 90.59%
     - about 91% (staging loop estimate)
   * - offset31
     - outbound rate
     - 89.25%
     - 89.70%
     - about 91% (staging loop estimate)
   * - offset31
     - inbound rate
     - 73.09%
     - 76.61%
     - about 94% (channel estimate)
   * - transit
     - outbound transit
     - 13.35 ns
     - 12.07 ns
     - 16 ns at most
   * - transit
     - inbound transit
     - 17.81 ns
     - 15.49 ns
     - 16 ns at most

Both transit figures are within the limit. The outbound rates are close to
the staging loop estimate. The workload's inbound rate is held mainly by the
descriptor line waits and the write channel described under Cases below full
rate. A trace of the drain's state over the workload's 4 us window, taken
from a copy of the RTL with print statements added, counts 56% of the core
cycles placing rows, 23% waiting for an entry (22% in the nine line waits)
and 21% held by the write channel.

Floorplan
---------

The outline is a rectangle two wide by three tall, sized for 53% utilization,
which is the synthesized cell area plus the macro area over the core area. The
macros take 4,013 um2 (eight register files of 8.36 by 33.6 um, a 16.72 by
21.6 um state table and a 16.72 by 84.0 um prefetch buffer). About 6,000 um2 of
cells is an estimate (50,000 cells at about 0.12 um2). The core area is then
(6,000 + 4,013) / 0.53 = 18,900 um2, which at two by three gives about 112 by
168 um, rounded to about 113 by 170 um. The exact figure comes from the first
synthesis, and the outline is fixed at RTL freeze.

The first synthesis of the full design (commit 7e6ddde, ``make synth``) gives
139,578 cells, of which 22,925 are flops and 24,540 buffers and inverters, and
17,539 um2 of cell area. That is 2.8 times the estimate. Separate mappings of
single units (Yosys and ABC against the RVT slow library, on the RTL of a few
hours earlier) put the most flops in the completion unit's queue of dispatched
entries, each with its descriptor address (3,493), the inbound drain (2,924),
the fetcher's per-queue line state and line-read table (2,460), the inbound
staging with its row side data (2,400), the tag tracker (2,347) and the
outbound fill (2,201). At that size
the floorplan stage made the die 169.02 by 253.53 um (core 164.70 by 249.21
um) for 52.7% utilization.

The outline is fixed at RTL freeze. The frozen RTL synthesizes to 142,075
cells (23,369 flops) and 17,900 um2 of cell area, which with 4,013 um2 of
macros gives, at 53% utilization and two by three:

.. list-table:: Frozen outline
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - die
     - 170.10
     - 255.15
     - 43,401
   * - core (2.16 um margin)
     - 165.78
     - 250.83
     - 41,583

The die is a whole number of 0.54 by 0.81 um steps, so utilization comes out
at 52.7%. Later changes keep this outline.

NUM_TAGS stays at 32. Only the tag tracker depends on it, and a synthesis of
that unit at 16 tags is 1,746 cells smaller (8,197 against 9,943), about 1.3%
of the design, while the latency tolerance would halve. No setting from 16 to
32 brings the design near 50,000 cells.

.. list-table:: Regions
   :header-rows: 1
   :widths: 18 24 58

   * - Region
     - Position
     - Contents
   * - host band
     - west, about 30% of the width
     - port flops, return checkers, outbound rotator and fill, write beat
       generation, tag tracker, write arbiter
   * - core control
     - centre-west
     - scheduler, fetcher, completion, inbound rotator. The prefetch buffer
       (84 um tall) spans the mid-line with the state table above it, pins
       toward the fetcher.
   * - staging pair
     - at the core and link boundary, about 62% across, centred vertically
     - outbound column of four (pins facing west, the write side) beside the
       inbound column of four (pins facing east, the write side), 134.4 um tall
   * - link band
     - east, about 25% of the width
     - transmit and receive pipelines, credit logic
   * - AHB strip
     - north-east corner, above the staging pair
     - AHB-Lite slave, registers, fabric controller

Each macro has all its pins on one edge, so the read side of each staging
column is reached over the pair. About 530 read signals cross the pair on M6,
the only horizontal signal layer above the macros' M4 blockage, which has about
2,100 tracks over the columns' 134 um. Signals route on M2 to M7, and clocks on M5 to M7. M8 and M9
carry power, with the M9 straps as the block's supply pins, and the grid
reaches the macros' M4 rails by straps over them. The static IR drop stays
within 3% per rail, counting 3 mW per register file and 4 mW per single-port
macro at full rate.

Clocking
--------

The PLL clock pins sit on the south edge beneath their controllers, which are
placed at the centre of their domain's registers. Each core and link tree
keeps its skew at 80 ps or less and its insertion delay at 350 ps or less in
func and capture, with its controller at the root inside that figure. A first
estimate of a tree (controller, clock gate and four buffer levels) was 350 to
400 ps, so clock wires go on M5 to M7, and the first clock tree run decided
whether the controllers move.

The tree stage (``flow/cts.tcl``) builds one tree below each controller's
output OR from SLVT buffers (BUFx12f and BUFx16f, BUFx24 at the root). The
memories' clock pins are taken off their nets before the tree is built and
then hung on the nearest leaf of their register tree. Left to itself, the tree
builder gives the memories a tree of their own, clocked well ahead of the
registers that exchange data with them.

.. list-table:: First clock tree run (commit fbaf5cc, RTL of 4bfa412), placement wires, no derates
   :header-rows: 1

   * - Clock
     - Insertion at SS (ps)
     - Skew at SS (ps)
     - Insertion at FF (ps)
     - Skew at FF (ps)
   * - ``core_clk``
     - 446.0
     - 36.9
     - 294.4
     - 36.2
   * - ``link_clk``
     - 504.6
     - 81.4
     - 321.1
     - 71.2

Insertion is counted from the PLL clock pin to every flop and memory clock pin
of the domain, the controller's own flops included, and skew over the flops and
memories below the controller (``scripts/clock_tree.sh``, func and capture
alike). The first run misses 350 ps at SS in both trees and 80 ps of skew on
``link_clk``. Of the core figure, 127 ps lie between the PLL pin and the
controller's output (the port's driver, two root buffers, the clock gate and
the OR) and about 213 ps in seven buffer levels below it. The tree leaves now
take clusters of up to 30 flops within 50 um instead of 16 within 30 um, and
the controllers use the strongest SLVT gate and OR cells. The second tree run
(``runs/first_pass.rst``), with the larger clusters but still the first
controller cells, gives 428.8 ps on ``core_clk`` and 484.4 ps on ``link_clk``,
still over the limit. The routed pass of the frozen RTL
(``runs/frozen_pass.rst``), measured with extracted wires, gives 380.0 ps on
``core_clk`` and 407.4 ps on ``link_clk`` at SS, with 48.5 and 77.9 ps of
skew, and 269.2 and 292.8 ps at FF.

To reach 350 ps the tree stage now drives each controller from its PLL pin
through two BUFx24 repeaters of its own, in place of the tree builder's two root
buffers, and leaves the controller's own flops unbalanced, since they feed only
each other, the ports and the clock gate's enable. Each memory clock pin gets a
buffer beside it, fed from the net above the nearest leaf, and leaves take
clusters of up to 60 flops within 50 um. On the routed pass's placement, with
placement wires, that gives 330.5 ps on ``core_clk`` and 333.9 ps on
``link_clk`` at SS, with 39.8 and 47.7 ps of skew. No routed tree of this kind
has been measured yet.

On the third routed pass those leaves reached 112 ps of clock-pin slew at TT on
the extracted wires, against the 60 ps limit, and two sibling leaves differed
by 27 ps of delay. Leaves now take at most 40 flops within 35 um, each driven
by a BUFx16f, which gave 332.0 ps of insertion on ``core_clk`` at SS with
placement wires (leaves of 30 within 30 um gave 354.0 ps), and 339.4 ps once
the PLL repeaters were made BUFx24. A tree driver over
65 ps at SS that has no larger size gets a twin for the far half of its sinks.
Global routing checks every flop and memory clock pin at TT on
its routed estimate and stops the flow above 54 ps. That estimate does not see
every detour of detailed routing: on the third pass the extracted slew was a
median 0.92 times the estimate, 1.48 times at the 99th percentile, and one
compact leaf (``clknet_leaf_5_core_clk``, 62 flops) read 39.4 ps at global
routing and 111.7 ps routed.

Port budgets, each way from the mean clock arrival, are 400 ps on the host
port (the fabric stop abuts), 560 ps on the link port (its layer sits beyond
lane deskew), 1.8 ns on AHB-Lite, and 4 ns on scan from the pin edge. Every
port has a flop next to its pin.

Scan
----

ASAP7 scan flops have no asynchronous reset, so only the reset synchronizers
keep asynchronous flops, and they stay off the chains with the controllers'
own flops. Sixteen chains are split by domain in proportion to flop count, and
no chain crosses a domain. After the clock tree the chains are
stitched again leaf by leaf, with the leaves below one buffer next to each
other, so that a scan path joins two flops of one leaf or of sibling leaves
and sees little of the tree's skew. The design has no functional clock gates, so the
only ICG cells are the controllers' own, with their test enables tied low. The stock ASAP7 platform configuration bars
scan flops and ICG cells, so the flow allows them.

Implementation flow
-------------------

Synthesis runs in OpenROAD-flow-scripts at the slow corner. Every later stage
is a Tcl script in ``flow/`` that reads the database of the stage before it and
writes its own in ``build/qde/``, and ``make`` reruns a stage only when the
content of its inputs changes.

.. list-table:: Stages
   :header-rows: 1
   :widths: 20 26 54

   * - Stage
     - Database
     - What it does
   * - floorplan
     - ``02_floorplan.odb``
     - the frozen outline, rows and tracks, tie cells
   * - macros, pins
     - ``03_macros.odb``, ``04_pins.odb``
     - memories on the row grid with their pins on M4 tracks, ports by edge
   * - power grid
     - ``05_power.odb``
     - taps, M1 and M2 rails, straps on M5 to M9, M5 straps over the memories
   * - scan, placement
     - ``06_scan.odb`` to ``08_place.odb``
     - scan flops, timing-driven placement with one free site beside every
       cell, controllers at their domain's centre, PLL pins beneath them, chains stitched by place, repair of
       slew and load
   * - clock trees
     - ``09_1_cts.odb``
     - one tree below each controller with leaves of at most 40 flops
       within 35 um on BUFx16f, memory clocks on the register trees, tree
       cells upsized or split where a clock pin's slew passes 65 ps at SS, chains
       stitched again leaf by leaf, setup repair at SS and hold repair at SS
       and FF
   * - routing
     - ``09_2_groute.odb``, ``09_3_route.odb``
     - global routing with 55% of M2, 45% of M3 and 15% of M4 to M7 held
       back, repair with the routed wires, a check of every clock pin's slew
       at TT, detailed routing on M2 to M7
   * - timing ECO
     - ``09_4_eco.odb``
     - setup, hold and slew repair on extracted wires by threshold-flavour
       swaps only, which leave every wire in place
   * - final
     - ``10_final.odb``, ``10_final.gds``
     - fill, netlist, extracted parasitics, GDS with empty memory cells

From the clock tree stage on, each stage reads both corners together and the
port budgets follow the built tree. Global routing also reads TT, for its
clock slew check.

Global routing repairs setup with 25 ps of margin and hold with 15 ps. On the
third routed pass, from the end of global routing to the extraction of the
routed wires, core setup at SS fell by 22.3 ps at its worst endpoint and hold
at FF by 25.6 ps. Endpoint by endpoint, hold fell by a median 1.5 ps, by 10 ps
at the 99th percentile, and by more than 15 ps at 114 of 48,210 endpoints, 50
of them below the one leaf whose routed wire was three times slower than its
estimate. A hold margin of 30 ps would send about 21,000 endpoints to hold
repair, so the margin covers the common shift, and the clock slew check and
the smaller leaves address the rest. The stages that repair timing add one
constraint of their own (``flow/qde_repair.sdc``): ``scan_en`` and
``test_mode`` get no hold repair. The tester changes them only with the
clocks stopped, and every sign-off mode holds them by case analysis. The scan
inputs keep their hold check at the tester pin, which spans the whole
insertion delay of the scan clock, so hold repair may use the kit's delay
cells, which the platform otherwise bars.

The flow also times the functional ports against the scan clock, as the
shift mode does (``constraints/qde_shift_budgets.sdc``). The fabric's
registers are clocked earlier than the scan clock's mean arrival, so their
outputs need hold repair against it, which the functional budgets alone do
not ask for.

Protocol models
---------------

Two Murphi models check the protocol at the smallest size at which requests
collide. Run them with ``make model`` (``model/run_models.sh``), which builds
each with rumur and gcc (``-O2 -mcx16``), runs it on four threads with
deadlock detection on, and fails on any error or after five minutes.

The message model (``model/messages.m``) has two queues of two entries, two
data tags, two staging rows, reads returned in any order, writes accepted late
and acceptance records from the link side. Queue 0 sends one frame of two
entries, and queue 1 is inbound (or, in the second configuration, sends
one-entry frames). A message that its receiver does not expect in its state is
an error. It checks that no status write is made before the entry's last beat
is accepted, that every entry's data goes out once, intact and in ring order,
that status writes of a queue come in ring order and a message only after a
status write, and that every state can reach the end of a round.

The pipeline model (``model/rmw.m``) steps the read-modify-write stage cycle by
cycle with word 1 of two queues, the pending flags, and doorbells, takes and
completions of one or two entries entering as the port allows. It compares
every written word with the same updates applied one at a time, and checks
that pending equals producer not equal to fetch after each write, that fetch
never passes producer, and that completion never passes fetch.

.. list-table:: Model runs (rumur, four threads)
   :header-rows: 1

   * - Model
     - Variant
     - Result
     - States
     - Time
   * - messages
     - queue 1 inbound
     - pass
     - 136,405
     - under 1 s
   * - messages
     - both queues outbound
     - pass
     - 54,855
     - under 1 s
   * - rmw
     - as specified
     - pass
     - 41,856
     - under 1 s
   * - rmw
     - no forwarding
     - fails, lost cursor update
     - about 75
     - under 1 s
   * - rmw
     - take trusts the pending flag
     - fails, fetch passes producer
     - about 170
     - under 1 s
   * - messages
     - line without a producer snapshot
     - fails, descriptor that was not posted
     - about 9,300
     - under 1 s
   * - messages
     - no next round
     - fails, deadlock
     - about 95,700
     - under 1 s

The variants are made by the script from the models with one constant or
guard changed, and each must fail with its own error, so you can see that the
checks work. Without forwarding, a doorbell that sets producer 2 and a take of
the same queue one cycle later write back producer 1, and the doorbell is
lost. A take chosen from the pending flag alone, one cycle after another take
of a queue with one posted entry, moves the fetch cursor past the producer.
Without the snapshot, a line read issued while one entry was posted serves a
second entry that was posted during the read, with the old descriptor.

The models settled these points, which the specification above carries:

- A take decides in its merge, from the forwarded cursors, whether it
  dispatches, because the pending flag lags the stage by two cycles.
- Forwarding is needed only from the write register, because the port does
  not let an update enter in the cycle in which an earlier write holds it.
- A line issue reads word 1 without entering the stage. A snapshot that misses
  an update in flight is older, which is safe.
- Status words of a half line are combined only when both entries are
  complete, and the completion cursor and the interrupt flag change only when
  the status write has been accepted.
- An inbound frame is dropped from the producer cursor the engine holds at the
  frame's start, so a frame that arrives before its doorbell takes effect is
  dropped.

The models leave out the byte layout (an entry's data is its identity, one
beat per read and per frame, one entry per staging row), poison, resets, the
64-cycle message spacing, the write arbiter's priorities (any order is
allowed), the reuse of ring slots (one round, then a fresh start), and the
clock crossings except as pointer copies that step by one. The testbench
covers these.

Each counterexample is a case in the collide run:

- doorbells of one queue every few fabric cycles while that queue dispatches
  and completes, checking that every entry moves once and Q_CURSORS ends at
  the last producer value,
- doorbells that post one entry at a time, with a trap descriptor beyond the
  producer cursor, checking that its buffer is never read or written, and
- a doorbell for entry 1 while the line read for entry 0 is in flight, with
  the old contents of entry 1 pointing at a trap buffer.

Testbench runs
--------------

.. list-table:: Runs
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it drives and checks
   * - workload
     - eight queues each way, 256-byte entries at offsets 0, 1, 3, 8 and 31 and
       packed starts inside a row, INT on every entry, read latency 159 ns.
       Reports both rates and the latency, and gives the activity for power.
   * - aligned
     - as workload with every buffer 32-byte aligned, reporting its own rate
   * - offset31
     - 258-byte entries at offset 31, reporting the rate
   * - transit
     - light traffic in each direction, reporting both transit figures
   * - random
     - random sizes, offsets, queue counts, frames across lines, return order
       (with reads that return after both of their neighbours), ready and
       credit stalls, frames for queues without entries
   * - ecc
     - single and double errors and read errors at entry boundaries in both
       directions, and in descriptor lines, a single error at each of the 72
       bit positions of a word in each direction, and two outbound frames cut
       by a failed second line, one inside a row and one on a row boundary
   * - reset_core
     - core reset alone in mid-traffic, credits after it, and the first
       access after it
   * - reset_link
     - link reset alone in mid-traffic a few ns after an outbound entry is
       accepted, RESET statuses, an inbound entry closed before its first byte,
       and the first credit after it
   * - reset_fab
     - fabric reset alone in mid-traffic, and the first access after it
   * - registers
     - at-speed capture of each clock controller, ``scan_clk`` pulses in
       shift (see below), every register, reset values, RW1C, size and alignment
       errors, core registers while the core is not ready, and a queue and
       then the engine disabled in the middle of an outbound frame
   * - collide
     - doorbells, takes and completions of one queue in the same cycles, a
       doorbell during a line read, and the counterexamples of the protocol
       models listed above, then the frame ends below
   * - small
     - 1- to 16-byte entries and out-of-order returns, with the assertion that
       every Gray register changes by at most one bit per cycle, then the
       frame ends below

The small and collide runs end with the frame ends: two rounds of outbound
frames on every queue that the run has left free (56 queues in small and 62
in collide, which together cover all 64). Their EOF entries fall at every slot
of a descriptor line, and each queue's last frame of a round ends at slot 0,
whose EOF flag comes with the line, or at slot 3, whose flag follows a take.
A queue that keeps the frame lock past its EOF entry then stops the other
queues, and one that lets the lock go early lets another queue's entry into
its frame. Either fails the run.

The shift step of the registers run gives ``scan_clk`` pulses with
``test_mode`` and ``scan_en`` high and drives a pseudo-random pattern into
every ``scan_in`` bit. What it checks depends on whether the design has
chains, which the bench tells from ``scan_out``. The RTL and the synthesized
netlist tie ``scan_out`` low, and there the pulses clock the functional
logic. Two pulses must then move ``ahb_hreadyout`` (the fabric slave leaves
its ERROR cycle), and 140 more must let the link side return its 128 reset
credits, so ``lnk_rx_credit`` falls exactly once and stays low. In a netlist
with chains every flop takes its SI pin while shifting, and the functional
outputs carry chain data only, so they are not checked. Instead each of the
16 chains must repeat its pattern at ``scan_out``, plain or inverted, with one
fixed delay over at least 64 pulses. The bench measures that delay, which is
the chain's length, and reports it. Because no chain crosses a domain and
every domain has a chain, this shows that ``scan_clk`` reaches the registers
of each domain. A chain that has not passed its pattern through within 4,096
pulses fails the run. On the globally routed pass the chains are up to 1,574
flops long, so the step takes 1,646 pulses (16.5 us).
