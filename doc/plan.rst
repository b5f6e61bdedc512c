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
     - rows of 32 bytes in four two-clock macros, Gray pointers and a poison
       bit per 64-bit word (two instances). The outbound instance adds 16 rows
       in flops, for 144 rows, and the inbound instance has 128.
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
fetcher's usable bit of the row at the fetch cursor, reserves that row, and
reads it in the next cycle. The answer
comes three cycles after the request. The fetch cursor advance is booked and
applied afterwards, in order, by the read-modify-write stage, which stays the
only writer of word 1 and of the pending flags. While a booking of a queue
waits, polls, slow takes and register line operations of that queue are held,
so no one reads a fetch cursor that is about to move. In turn, a register
write that clears the rows holds off fast takes of its queue from its
acceptance until the clear has reached the fetcher. A take decided in the
cycle in which the write enters the stage could otherwise book a read-ahead
that goes out after the clear. Back-to-back takes of one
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

The prefetch buffer (``fakeram_256x128``) holds four rows per queue. Row
``4q + r`` holds ``{buffer address[63:0], length minus one[11:0], flags[1:0],
line address bits 55:6}`` of the queue's entry whose index is ``r`` modulo 4,
so the four rows form a small ring that follows the fetch cursor. Per queue,
flops hold a usable bit for each row, the slot of the fetch cursor, and the
state of at most one line read in flight, with the producer cursor as it was
when that read was issued. A take clears the usable bit of its row and steps
the slot. The usable rows always run without a gap from the slot onwards. A
write to the queue's Q_BASE_LO, Q_BASE_HI or Q_CFG clears them all, so the
entries not yet dispatched are read again under the new base and size.
Doorbells and writes to CTRL and INT_ADDR leave the rows as they are.

A line read takes a descriptor tag (32 to 47) and two beats. The return is
checked and corrected, and each of its four entries is written into its row
only when all of these hold:

- the entry lies below the producer cursor captured at the read's issue,
- the entry lies at or past the fetch cursor and fewer than four entries past
  it, so the entry four places before it has been taken,
- the row does not already hold the entry, and
- if the entry belongs to the line after the cursor's, every entry from the
  cursor to the end of the cursor's line is usable.

An entry that fails one of these is not written, and a later read brings it.
The fetcher holds no entry indices. Instead it notes whether the read in
flight is of the cursor's line, of the next line, or of a line that the cursor
has left, and updates the note whenever a take steps the slot past row 3.
An entry of the cursor's line is then in range when its row is at or past the
slot, an entry of the next line when its row is below the slot, and an entry
of a line that the cursor has left never. The fourth condition keeps the usable
rows without a gap, because a read of the next line writes nothing unless the
cursor's line is held to its end.

Without the snapshot, a line read while only entry 0 was posted would later
serve the stale entries 1 to 3. The rows that one read has written become
usable together after its last beat, so no entry of a bad line is ever
dispatched. A line with an uncorrectable word or a read error in an entry
that it writes is dropped and sets DESC_ERROR when it returns. The queue's
ENABLE is cleared through the read-modify-write stage once the fetch cursor
reaches the first entry that the failed read should have brought, so the
usable entries before it are still served. Until then the queue reads no
other line. Errors in entries that the read does not write set no
DESC_ERROR, because those entries are read again before they are used. They
still set HOST_CORRECTED or HOST_UNCORRECTABLE, as every word of a return beat
does.

When a queue reads its lines depends on its direction. An outbound queue reads
the line of its fetch cursor once its last usable entry has been taken, as
the frame lock and the EOF flags expect. An inbound queue reads ahead: a
take that leaves two usable entries, or one, issues the read of the line
that holds the first entry past them, if that entry is posted and the queue
has no read in flight. Usually this is the next line, issued once half the
current line has been taken, and its first two entries land in the rows that
the taken half has freed. Its last two entries land only if the current
line's last two entries have been taken by the time they return. Otherwise
they are left out, and a later take that leaves two usable entries or one
reads the same line a second time for them. A poll also reads ahead for an
inbound queue that holds two usable entries or fewer, has no read in flight
and has at least three entries posted past its fetch cursor, so a queue left
short by a return or a doorbell does not wait for its next take. A flag per
queue, written with the pending flag, records the three posted entries. Both
directions also read the line of the fetch cursor at the take of the last
usable entry, when more is posted, and at a poll of a queue with no usable
entry. A queue never has two line reads in flight.

The scheduler carries the read-ahead decision with the take's booking and
issues the read when the booking passes the read-modify-write stage. The
booking names the first missing entry itself, because later takes of the
queue may already have moved the fetcher's slot. A read-ahead changes no
usable row, so takes of its queue go on while it passes the stage. It leaves
the queue's note alone, because a take may already have stepped the note
past the cursor that the booking stored.

The usable rows that a take counts are registered, so they do not yet show a
read that ends in the take's own cycle, and a booking can wait while a read of
its queue ends. The stage therefore checks a take's read-ahead again before it
issues the read. As the take passes the merge, the stage counts the entries
that the fetcher holds from the take's cursor on, from the line state and,
for a booking, the queue's note, which names the fetcher's cursor. The read
goes out only if some entry of the named line below the producer cursor is
not among them, and not at all if a line read of the queue was in flight at
the merge, because that read may end before the count is used.

A few cases need care during a refill:

- A doorbell that arrives while a line read is in flight changes nothing in
  that read, which keeps its snapshot. The entries that the doorbell posted
  are written by a later read.
- A line read that fails leaves the rows of earlier reads usable, and they
  are served. When the fetch cursor reaches the failed read's first entry,
  the stop clears ENABLE and later takes are answered ``take_none``. The
  Q_CFG write that enables the queue again clears the rows, and the line of
  the fetch cursor is read afresh. A register write that clears the rows
  before the cursor gets there also cancels the stop.
- A core reset clears every usable bit and every read state. A return of a
  read issued before the reset finds its descriptor tag idle and is
  discarded.
- A link reset does not touch the descriptor path. A refill in flight
  completes, and the inbound drain closes its entries as the interface
  document states under Resets.

Outbound path
~~~~~~~~~~~~~

The tag tracker takes the dispatched entries of a frame in ring order and
gives each entry its packed byte position in the frame. It splits the entry
into reads of at most five beats, reserves the staging rows of each read when
the read is issued, and pushes an entry record to the link side. Every frame
starts at a row boundary, and the rest of its last row is padding.

The tracker keeps outbound transit within its limit at the return port. It
notes the staging row past each data beat that it takes, and while that row is
13 or more rows ahead of the link's read pointer, as seen in the core domain,
and at least 8 committed rows wait for the link, it holds data returns. The
tracker decides the hold for the next cycle from the next values of the
staging pointers and of the taken row, and the host port registers that
decision into ``hst_rsp_ready``. The hold therefore refuses beats at the pins,
and every beat that the port has taken in goes on into the staging, where the
taken row counts it. The hold ignores rows behind a read that has not
returned, because only committed rows are sure to drain, so a fabric that
presents a later read first is never locked out. The 8 committed rows left at
a release keep the link busy while the next beats come through.

Descriptor line beats are not held. The pins cannot tell a line beat from a
data beat before it is presented, but the fabric presents every beat of a read
before a beat of any other. So the host port raises ``hst_rsp_ready`` during a
hold in the cycle after a line beat is presented, and keeps it up until the
line read's last beat is taken in. A line read that is presented during a hold
loses one cycle.

Data reads are also paced. A credit gains 25 bytes every core cycle, the link's
rate, up to a burst of 512 bytes. A read is issued only while the credit is 0
or more, and it takes off its link bytes, which are its own bytes and, at a
frame end, the rest of its last row. Without the pacing, reads run up to 144
rows ahead, the hold keeps them waiting at the fabric, and descriptor line
reads queue behind them, which starves five queues at 60 ns of latency. The
burst lets reads catch up on cycles lost to a busy request port or a missing
tag.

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
input ready is registered. It falls when the spill slots could overflow, and
also while the commit row is full and waits only for a spilled word, because
back-to-back beats that write every macro would otherwise keep that word, and
every row behind it, from the link.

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
It writes status words in ring order per queue and advances the completion
cursor through the read-modify-write stage once the write has been accepted.
Interrupt requests set one flag per queue. The message sender serves the flags
round robin, one message per 128 cycles at most, once the status write that
raised the flag has been accepted. A due message goes first, then a held
word that must be written (see below), and the outbound and inbound status
writes alternate.

The drain hands over an entry's record with the entry's last write beat, and
it holds that beat while its record slot is taken. Inbound records therefore
enter four flop slots, shifted toward the head, in front of an intake of four
records that waits for the write channel. A status word waits up to eight
cycles behind data beats, and messages and outbound words take the same
channel, so four records alone filled under the workload's traffic with
every entry requesting an interrupt, and the drain then stopped at an entry's
end until a record had left (``runs/inbound_transit_rate.rst``).

The two entries of a 32-byte half line share one write beat whenever both are
complete. The second entry usually completes some frames after the first,
because queues are served in turn, so the first entry's status word is set
aside in a table of 16 held words, at most one per queue and shared by both
directions. Setting a word aside takes no write beat, and the entries of
other queues go on past it. When the next entry of that queue completes and
is the held word's partner, one beat carries both words. A held word is
written alone when it has been held for 128 core cycles, or when the next
entry of its queue completes and is not its partner. A first entry that finds
the table full is written alone at once.

The bound of 128 cycles keeps a queue's last posted entry from waiting long
for a partner that is not coming. It equals the message spacing, so a held
word delays its interrupt by at most one message interval, and it covers a
partner that completes up to twelve 256-byte frames later at full rate
(12 x 10.24 = 123 ns). The workload's partners complete about eight frames
apart. A held word is always complete, so a combined write never carries the
status of an entry whose last beat has not been accepted, and its message
still follows the write.

Both heads are compared with the held words one cycle ahead, and the result is
kept in flops, so that the 32 comparators stay off the path that decides a
write. The outbound head's queue, address and byte count are also copied into
flops, which keeps the read of the 32-entry queue off the compare and off the
write. A head's result is stale in the cycle after that head moves, a record
enters its empty queue or a held word is set aside or released, and the head
does not act in that cycle. The outbound copy adds one more such cycle after
its head moves. The inbound head can therefore act at most every other cycle
and the outbound head at most every third cycle, and either head may act while
the other waits. That is well above the two entries per 10.24 ns that both
directions bring at full rate, and a status write leaves at most two cycles
later than it would without these stages.

The write arbiter in ``qde_host_port`` gives inbound data beats the channel
ahead of the completion unit's beats, because a data beat that waits holds
the drain, while a status word or message only waits. A completion beat that
has waited for eight cycles goes next. This stops a status word from
starving under a continuous stream of data beats, and it still leaves the
completion unit one beat in nine, which is more than the 1.08 beats per
10.24 ns that it needs at full rate (see Budgets).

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
       written by core, read by link. Rows 128 to 143 are flops beside the
       macros.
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
nothing, and a tag is freed only at its last beat. The flush also drops the
reads that the tag tracker has split off an entry but not yet issued, and no
read is issued while it lasts, so a tag freed by a discarded return is never
handed to a read of an entry that completes with RESET. Entries that reach the
tag tracker during the flush go straight to the completion unit with RESET
status. When the flush ends, two core cycles after ``link_rst_n`` rises, the
outbound staging reservation restarts and reads resume, while discarded reads
can still be outstanding. A frame cut by a link reset is remembered as one
queue and flag, and its remaining entries up to EOF are taken and sent
straight to the completion unit with RESET status.

A core flush that finds a frame open on ``lnk_tx`` owes it an abort beat. The
link layer may grant no credit until long after the flush ends, so
``qde_link_tx`` keeps the debt in a flag until a credit sends the abort beat,
and sends no other beat meanwhile.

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
       0.5). An inbound line that is read twice (see Cases below full rate)
       adds 0.5, which makes 10.5 beats (102.5%).
   * - host writes
     - 10.08 beats in 10.24 (98.4%)
     - 9 inbound data beats, one status beat per two entries in each
       direction (0.5 + 0.5), and one message per 128 ns (0.08). Without
       combined status writes it would be 108%, so the status words of a
       half line are held until both entries are complete. The 0.16 beats
       left over let about one status word in six each way go out alone.
       The message spacing is chosen for that margin. At 64 ns the messages
       would take 0.16 of the 0.24 beats that data and combined status
       leave, and only one word in twelve could go alone.
   * - staging write port
     - 8.3 words in 10.24 per macro (81%)
     - each 64-bit word is written once, 32 words per entry over four macros
       and at most one shared boundary word per read
   * - state table port
     - about 9 cycles in 10.24
     - a take each way (2 + 2), a completion per two entries each way
       (1 + 1), line issue reads (1, or 1.5 when inbound lines are read
       twice), doorbells and register accesses (about 1), and forwarding
       stalls
   * - prefetch buffer port
     - 4 cycles in 10.24
     - one row write and one row read per entry each way
   * - descriptor tags
     - 16 for 8.3 (13.5 at most)
     - one 64-byte line per 20.48 ns over both directions, each held about
       169 ns at 159 ns of latency, so 169 / 20.48 = 8.3. Inbound lines that
       are read twice add 4.1, which makes 12.4. The queues18 run measures
       184.3 ns from the store stage's decision to the placed line, so three
       reads per 40.96 ns need 13.5 tags. The reads of each direction's
       queues in turn peak at one per queue, which with eight queues each way
       makes 16.
   * - data tags
     - 32 tags, 4.84 ns of overhead, 3.3 ns used
     - each tag may take 32 x 128 / 25 = 163.84 ns from one request to the
       next. The read latency takes 159 ns of it, which leaves 4.84 ns from
       the last beat to the next request on the tag. The design takes 3
       cycles, plus about 0.3 on average for descriptor line requests.
   * - outbound staging
     - 144 rows for 137
     - (159 + 16.4 ns of loop) x 25 GB/s / 32 bytes = 137 rows. The 16
       rows in flops give 144, which hold 184.32 ns and cover latencies up to
       about 168 ns (estimate)
   * - outbound transit
     - 15.39 ns of 16 with reads returned in order
     - see below
   * - inbound transit
     - about 14.8 ns of 16
     - see below

Host read latency runs from the cycle a read request is accepted to the cycle
its last beat is presented, because that is the time a data tag spends
outside the block. At full rate a tag must come back for its next read every
163.84 ns, the requirement's tolerance for 32 tags. The requirement's latency
is under 160 ns and the workload applies 159 ns, so the block's own share of
each tag's round trip is 163.84 - 159 = 4.84 ns, about four core cycles.

A data tag is released for reuse in the cycle in which the tag tracker takes
its last beat, and the tracker hands it to a waiting read in that same cycle.
The last beat is presented at the pins in cycle T, passes the port flop into
the tracker in T + 1, the read register holds the new request in T + 2, and
the request flop presents it at the pins in T + 3. A tag therefore spends 3
cycles in the block. A descriptor line request that wins the request port
adds a cycle to one data request, and with one line per four entries each way
that averages about 0.3 cycles a tag. The 3.3 ns is within the 4.84 ns
budget, so the tags hold full rate up to about 160.5 ns.

A staging row is reserved when its read is issued and freed when the link side
reads it. The loop that it makes without the read latency is about 16.4 ns (an
estimate): the request leaves in 2 ns, the fill takes 5 ns to commit after
the last beat, the commit pointer crossing 2.6 ns, the link read 1.3 ns, the
read pointer crossing back 3 ns, and a reservation waits on average 2.5 ns
for a whole read of free rows. The ring must hold (159 + 16.4) x 25 / 32 =
137 rows, or 138 at 160 ns. The 128 rows of the four macros would hold
full rate only up to 163.84 - 16.4 = 147 ns, so the outbound staging takes 16
more rows in flops, 144 in all. These hold 184.32 ns of link traffic and
cover latencies up to about 168 ns, which leaves 7 rows (about 9 ns) of
margin at 159 ns.

The flop rows are rows 128 to 143 of the ring. They are written on the core
clock with the same row address, word enables and bit masks as the macros,
each word with its poison flop, and the link side reads them through a
multiplexer that is registered like the macro output. The commit and read
pointers count two laps of the ring, so that a full ring differs from an
empty one. Over 144 rows each pointer counts from 112 to 399 and wraps back to
112, and crosses in its 9-bit reflected Gray code. Because 112 and 399 lie
symmetric about the middle of the 512 codes, the wrap changes only the top
bit, so every step changes exactly one bit. The inbound staging keeps its 128
rows and 8-bit pointers.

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
   * - wait behind earlier rows, returns held at 13 rows ahead of the link
     - up to about 4 link cycles, 5.1 ns
   * - total
     - about 12.4 ns without the wait (estimate), 15.39 ns measured at most

The wait is the queue that the hold leaves in the staging. The 13 rows are
counted against the read pointer as it reaches the core domain, about three
rows late while the link sends, and two or three more beats pass the port
before the hold shows there. A link that starts from idle has no such lag, so
the largest wait comes at the start of a stream. The transit run gives 15.23
ns outbound at 13 rows and 16.47 ns at 14, and the link stays busy through a
stream of 4,096-byte entries at 13 rows but not at 10. The transit run
measures 10.1 ns for 1-byte entries, which wait behind nothing. A read that
the fabric returns after a later one adds its delay to every beat queued
behind it, and the wait row does not cover that case.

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

The count assumes that the drain never waits for the completion unit at an
entry's end, which the record slots in front of its inbound intake provide
(see Completion unit).

Cases below full rate
~~~~~~~~~~~~~~~~~~~~~

Some cases cannot run at full rate with these ports and memories. The
interface document lists them with the runs that measure them.

Read latency. The data tags end full rate near 160.5 ns of read latency and
the 144-row outbound staging near 168 ns, both counted to the last beat. The
workload applies 159 ns, where both would hold full rate if every read
returned at exactly that latency. Above about 160.5 ns the outbound rate falls
to about 163.84 / (L + 3.3) for a latency of L ns. A read latency counted to
the first beat instead adds the beats after the first (4 ns for a five-beat
read) to the time a tag is away, which at 159 ns leaves the tags about 98% (an
estimate).

Return port. The host port takes one return beat per core cycle, and at full
rate both directions need about ten beats in every 10.24 ns (see Budgets). A read whose
beats fall due while another read is returning waits for the port, and that
wait adds to the time its tag is away. In the workload, at 159 ns applied and
with the port busy in 94.5% of the cycles, the data reads waited 6.9 ns on
average, so L in the formula above is in effect 165.9 ns. Each tag then comes
back every 169.7 ns and the outbound rate is held at about 96.5%, although
every read carries 128 bytes. Full rate with 256-byte entries needs the
applied latency and this wait together to stay under about 160.5 ns. With
153 ns applied, the wait was 5.8 ns and the rate 99.5%.

The tags hold full rate only where an entry gives each tag at least
128 x 162.3 / 163.84 = 127 bytes, because a tag is away about 162.3 ns at
159 ns. An entry of B beats takes ``ceil(B/5)`` reads, so entries from 290 to
380 bytes (three reads), 450 to 507 bytes (four) and 610 to 633 bytes (five)
fall short at their worst offsets. For example 325 bytes at offset 0 are 11
beats in three reads, 108 bytes a tag, which gives about 85% at 159 ns. Sizes
from 290 to 324 bytes are also short of host channel beats (see below).

Entries of 258 to 324 bytes. An entry of L bytes at offset o needs
``ceil((o mod 32 + L) / 32)`` data beats, and the descriptor lines of both
directions add one beat, all in L / 25 ns. This exceeds one beat per core
cycle from 258 bytes at offset 31 (11 beats in 10.32 ns, about 94%) up to 324
bytes. From 325 bytes every offset fits. The shortfall arises only where
entries share a frame. An entry that is a frame of its own takes
``ceil(L / 32)`` link beats, 11.52 ns for 258 bytes, which leaves the port
enough cycles for its 11 beats.

Descriptor lines. One line covers four entries, and its read takes the read
latency plus about 11 ns. One queue alone therefore moves about 1 KB per 170 ns
of 256-byte entries, and outbound full rate needs at least five active queues
(170 / 40.96 = 4.2). An outbound frame that crosses a line stops dispatch until
the next line arrives, because frames are not interleaved.

Inbound, the sender sets the frame order, and a queue's next line is read
ahead, at the take that leaves two usable entries. With Q inbound queues that
receive 256-byte frames in turn, a queue takes an entry every Q x 10.24 ns,
and the first entry of the next line is taken three turns after its read is
issued. Full rate therefore needs 3 x Q x 10.24 ns to cover the descriptor
round trip of about 170 ns (at 159 ns of latency), which takes at least six
queues (170 / 30.72 = 5.5). The line's last two entries land in place only
if the current line's last entry, taken two turns after the issue, has gone
before the read returns. That holds up to eight queues (2 x 8 x 10.24 =
163.84 ns). From nine queues the line's last entry is left out, and from 17
queues its third as well (17 x 10.24 is over 170 ns). The line is then read a
second time, issued by the take that leaves two usable entries or one. The
workload's eight queues need no second reads, with the line returning about
6 ns after its last row is freed. A queue whose frames come
faster than three per descriptor round trip still waits for its line, and the
inbound staging waits behind it.

Descriptor tag bursts. The read-aheads of eight inbound queues in turn go out
about 10 ns apart and each holds its tag about 170 ns, so all eight are in
flight at once, and the outbound queues, served in turn, read their lines in
the same way. The two peaks together need 16 tags, against the 8.3 of the
average. With the twelve tags of the first design, an inbound read-ahead
waited for a tag when outbound reads held the last ones, up to 125 ns in a
traced run against a lead of about 75 ns (three turns of 81.92 ns less the
round trip), and the inbound staging waited behind its queue
(``runs/inbound_tag_bursts.rst``). Sixteen tags (32 to 47) cover both peaks,
and every tag is shared by both directions, so outbound keeps all of them
when inbound is idle.

Second reads. From nine inbound queues in turn every inbound line is read
twice. With both directions at full rate the read returns then need 10.5
beats per 10.24 ns (102.5%), and the line reads, each held 184.3 ns as
measured in the queues18 run, need 13.5 of the 16 descriptor tags. A take
answered from the state table stage (about 7 cycles, for a queue without one
of the eight notes) is longer than the drain's look-ahead hides. With 18
queues in turn ten queues have no note, and queues18 measures 95.62%
outbound and 89.60% inbound (``runs/inbound_transit_rate.rst``). With twelve
tags it gave 87.78% and 91.04% (``runs/queues18_trace.rst``), because the
line reads were short of tags and outbound bore most of the loss.
Reading only the half line whose rows are free would avoid the second read,
and a fast take for every queue in turn would cover the inbound loss. Neither
is built.

A queue that takes its entries more than about 85 ns apart leaves out the
last entry of each line and needs two reads per line. The second read of a
line returns with the queue holding two usable entries, and the poll, or at
the latest the take that leaves one, reads the following line with two takes
of lead. That lead covers the round trip whenever the line's last entry was
left out, because both compare the same two takes with one round trip. No
top-level run has a queue this slow.

Write channel. With both directions at full rate the channel needs 10.08 of
its 10.24 beats per entry, and only while the status words of a half line
combine. A status word goes out alone when its partner completes more than
128 cycles after it, which happens when more than about twelve queues each
way are served in turn, or when more than 16 queues hold a word at once.
Each such word costs half a beat, and past about one word in six each way
the channel is short and the drain waits for it. Because data beats go first,
the drain loses a cycle to a status word or message only when that beat has
waited eight cycles, so below that point the completion unit's beats fill the
cycles in which the drain has nothing to write.

NUM_TAGS is 32. Each tag below 32 lowers the latency tolerance by 1/32
(5.12 ns).

Measured rates
~~~~~~~~~~~~~~

The testbench measured these figures with ``QDE_TB_FOLDER=build/tb bash
tb/run.sh`` on the RTL of commit 25da65b, which has the pipelined fetcher,
scheduler and completion unit of 0781aa4, sixteen descriptor tags, the record
slots in front of the completion unit, the hold on data returns at the pins
and the read pacing with its 512-byte burst (a 1.0 ns core clock and 159 ns of
read latency). Every run passes. The full-rate cases short5 and long5 of the
aligned run give 99.94% and 99.46% against 100%, which the sign-off judges as
goals. The workload rows are the lowest of seeds 1 to 8, and
the other runs use seed 1.
The previous column is the RTL of commit 313983e, from before the 144-row
staging, the inbound read-ahead and the held status words, run with the bench
of 9c07e75. Latency is counted to the last beat, and the rows marked first
beat come from ``workload_first_beat``, which counts it to the first beat.

.. list-table:: Measured rates and transit
   :header-rows: 1

   * - Run
     - Figure
     - Previous
     - Measured
     - Expected
   * - workload
     - outbound rate
     - 91.26%
     - 95.23%
     - 100% at 159 ns (tags and staging)
   * - workload, first beat
     - outbound rate
     - 89.70%
     - 95.04%
     - about 98% (tags, estimate)
   * - workload
     - inbound rate
     - 70.78%
     - 100.00%
     - 100%
   * - workload, first beat
     - inbound rate
     - 71.90%
     - 100.00%
     - 100%
   * - aligned
     - outbound rate
     - 92.45%
     - 100.00%
     - 100%
   * - offset31
     - outbound rate
     - 91.14%
     - 96.86%
     - about 94% (channel estimate)
   * - offset31
     - inbound rate
     - 75.49%
     - 100.00%
     - about 94% (channel estimate)
   * - transit
     - outbound transit
     - 134.31 ns
     - 15.31 ns
     - 16 ns at most
   * - transit
     - inbound transit
     - 15.49 ns
     - 15.49 ns
     - 16 ns at most

The transit rows come from the present transit run, with the previous column
on the RTL before the read pacing. The run takes entries of 1, 31, 32, 33,
160, 161, 255, 256, 257, 512, 1,024, 2,048 and 4,096 bytes at byte offsets 0
to 31 in each direction, with the fabric unpaced and reads returned in order
40 cycles after the request to their first beat. Outbound, the 32 entries of
a size are sent back to back, and inbound the frames arrive one at a time
after their line reads have returned. It then runs the workload's traffic for
200 entries a queue, with each inbound frame sent once its entry's line read
has returned, from a full reset at each of seeds 1 to 8. Each figure is the
largest over the sweep and the eight seeds.

.. list-table:: Largest transit by part of the transit run
   :header-rows: 1

   * - Part
     - Outbound before pacing
     - Outbound, paced (dbc1dbf)
     - Outbound, held at the pins
     - Inbound
   * - entries of 1 to 33 bytes
     - 11.31 ns
     - 11.31 ns
     - 11.27 ns
     - 15.49 ns
   * - entries of 160 to 257 bytes
     - 55.23 ns
     - 14.75 ns
     - 14.75 ns
     - 14.49 ns
   * - entries of 512 to 4,096 bytes
     - 134.31 ns
     - 15.23 ns
     - 15.23 ns
     - 14.49 ns
   * - workload traffic
     - 24.71 ns
     - 22.75 ns
     - 15.31 ns
     - 14.57 ns

Outbound transit is within the limit at every size and offset and under the
workload's traffic. The workload's fabric returns one read at a time with 159
ns to its last beat, so it often returns reads late and then back to back at
32 bytes a core cycle against the link's 25. With the pacing alone the beats
behind a late read waited in the staging (22.75 ns). The hold keeps them at
the fabric instead, so they have not arrived until the queue ahead of them is
short.

The hold costs outbound rate in the workload, because a held beat keeps its
data tag out longer. On the RTL of b066fb1, with twelve descriptor tags, the
mean latency to the last beat rose from 164.33 to 167.20 ns over the eight
seeds, and the lowest outbound rate fell from 95.58% to 94.75%. With sixteen
descriptor tags as well (dd5e8df) the mean was 166.70 ns and the lowest
outbound rate 95.33% (95.33 to 96.42%). With the hold at the pins (25da65b)
the mean is 167.14 ns and the lowest outbound rate 95.23% (95.23 to 96.06%).
With neither the pacing nor the hold the bench of b066fb1 gives 95.94 to
97.92% (97.06% at seed 1). The pacing with its 512-byte burst costs no rate in
the workload, where the tags limit first. With the hold at the pins mixed6
gives 100%, short5 99.94% and long5 99.46% at seed 1. At a release the first
beat reaches the tag tracker two cycles after the decision, and a line read
that the fabric presents during a hold loses a cycle. long5's reads already
take 155 to 157 ns before any hold.

Over seeds 1 to 8 the workload part gives 14.91 to 15.31 ns outbound and
14.57 ns inbound at every seed. On the paced RTL of dbc1dbf
it gave 21.19 to 23.79 ns outbound and 14.57 to 17.25 ns inbound in the
workload part, with inbound over the limit at seeds 2, 7 and 8 (17.25, 16.65
and 17.17 ns). Seed 2 gave 16.33 ns inbound before the pacing as
well. The inbound write channel carries the nine data beats of an unaligned
256-byte entry, the status words and the messages, about 10 of every 10.24
core cycles, so a queue that forms in the inbound staging drains only slowly.
At seed 2 about 14 rows stayed queued in the inbound staging for more than
100 ns (the link layer held 112 to 114 of its 128 receive credits), and a
frame's first beat left 17.25 ns after it arrived. That trace was taken on the
RTL of e50cdd5, which gives the same transit figures at every seed.

The rows queued because the drain stopped at an entry's end while the
completion unit's inbound intake was full (see Completion unit). With the
record slots in front of the intake and sixteen descriptor tags (RTL of
ae06e42), the workload part, now 200 entries a queue, gives 14.57 ns inbound
at every seed from 1 to 8, and the workload gives 100.00% inbound at every
seed from 1 to 8 with 95.71 to 96.38% outbound
(``runs/inbound_transit_rate.rst``).

Over seeds 1 to 8 the workload's outbound rate reaches at most 96.42%, and its
inbound rate is 100.00% at every seed. The workload's
outbound rate is held by the time each data tag takes to come back, not by the
entry sizes, since every read carries 128 bytes. The workload prints the
largest and mean latency to the last beat, 186.00 and 166.70 ns over its eight
seeds. The accounts below come from monitors on the RTL of 912819f, whose
workload gave 96.54% outbound. There the data reads took 165.9 ns on average
from request to last beat, because they wait 6.9 ns for the return port on top
of the 159 ns, and the block adds 3.8 ns before the tag's next request. A tag
thus comes back every 169.7 ns against the 163.84 ns that full rate allows,
which gives 32 x 128 / 169.7 / 25 = 96.6% (see Return port under Cases below
full rate).
The block's 3.8 ns are within its 4.84 ns budget. The offset31 run does
better than the channel estimate because each of its entries is a frame of
its own, which the link sends in nine beats, and its outbound side waits for
staging rows, not tags. The inbound drain no longer waits for entries (16
core cycles of the workload's 4 us window, against 968 at 313983e) and is held
by the write channel in 802 cycles, against 821. The run record of the rate
redesign gives the cycle accounts of both directions at both commits.

.. list-table:: Write beats of the workload run
   :header-rows: 1

   * - Beats
     - bbff387
     - 0a0bcc6
   * - inbound data
     - 5,737
     - 5,737
   * - status, alone
     - 1,206
     - 48
   * - status, two words combined
     - 37
     - 616
   * - interrupt messages
     - 137
     - 72
   * - all write beats
     - 7,117
     - 6,473

The bench reports the total. The split was counted by a monitor bound to the
host port's write register in a build outside the repository.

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

The sixteen outbound flop rows add 4,096 data flops and 64 poison flops on the
core clock and a 257-flop read register on the link clock. ``make synth``
(three threads) gives 169,753 cells, 28,145 flops and 25,166 um2 of cell area
for commit 5397257, against 143,095 cells, 23,494 flops and 21,904 um2 for
commit 313983e. The 3,262 um2 added raises the utilization of the frozen core
by 7.8 points, and about 4,400 of the 4,651 added flops load the core clock
tree. Whether the outline and the 350 ps insertion limit still hold has not
been run through placement and clock tree synthesis. Fewer flop rows are the
smaller change if they do not, since 137 rows are needed at 159 ns and 138 at
160 ns.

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
buffer beside it, fed from the net above a nearby leaf, and leaves take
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

The pipelined RTL of commit 0781aa4 puts 26,195 sinks on ``core_clk`` and 4,558
on ``link_clk``, and with the tree stage as above its trees reached 360.3 and
388.4 ps at SS on placement wires. Three causes were found on that run's
clock paths. The driver sizing had given each far PLL repeater a twin 117 um
from the near repeater that drove it, which made each clock gate see its edge
14 ps later. Memory clock buffers and one east link leaf hung on parent nets
whose drivers stood up to 60 um away, with 96 to 183 ps of slew at their
inputs. The root buffer below each controller's OR added 23 ps to every leaf.
The PLL repeaters are therefore left out of the driver sizing, each memory
clock buffer hangs on the leaves' parent net whose driver is nearest, a leaf
buffer's input is held to 35 ps at SS like a clock pin, and the OR, an OR2x6
beside the old root, drives the first tree level itself. On the same placement
the trees then read 327.3 ps (core) and 324.9 ps (link) at SS, with 24.7 and
34.6 ps of skew. A compact core leaf of 40 flops then stopped global routing at
54.4 ps on its BUFx16f, though it read 28.5 ps at SS here, so the drivers of
pins over 28 ps are also upsized, without a twin. The trees then read 329.8 and
327.4 ps, with 27.0 and 37.2 ps of skew, and the worst clock pin on a trial
global route reads 47.6 ps at TT (the record of the release pass).

Port budgets, each way from the mean clock arrival, are 400 ps on the host
port (the fabric stop abuts), 560 ps on the link port (its layer sits beyond
lane deskew), 1.8 ns on AHB-Lite, and 4 ns on scan from the pin edge. Every
port has a flop next to its pin.

Timing exceptions
-----------------

The three mode constraint files (``constraints/qde_func.sdc``,
``qde_shift.sdc`` and ``qde_capture.sdc``) hold 37 exception lines between
them, each with its reason in the comment above it. None is a multicycle path.
They are of seven kinds.

.. list-table:: Kinds of exception
   :header-rows: 1
   :widths: 26 12 62

   * - Kind
     - Modes
     - Why it holds
   * - ``test_mode``, ``scan_en`` and ``scan_clk`` held by case analysis
     - all
     - They set the mode. The tester changes them only while the clocks are
       stopped, and in mission mode the board ties ``test_mode`` and
       ``scan_clk`` low.
   * - PLL clocks stopped at the PLL gates
     - shift
     - The PLL gate's enable is then ``pulse_enable``, a register that the
       pulse counter clears while the synchronized ``scan_en`` is high. The
       controller pulse simulation (``tests/occ/run.sh``, on the RTL and on
       the final netlist) asserts it: in its shift window each controller
       output must give exactly one pulse of the scan clock's width for every
       scan clock cycle, so a PLL pulse there fails the run.
   * - Scan clock stopped at the scan gates
     - capture
     - The scan gate's enable is ``test_mode & scan_en``, which case analysis
       holds at 0 in capture. OpenSTA does not carry that constant through
       the gate's latch, so the stop is written out.
   * - Crossings between two functional clocks, bounded by the faster
       clock's period, with hold false
     - func, capture
     - Every such signal enters a two-flop synchronizer or is held stable
       until a synchronized pointer or toggle has moved, as the crossing list
       of the sign-off configuration gives.
   * - Reset pins, bounded by their domain's period, with hold false
     - all
     - The pins are asynchronous and have no input delay. In test mode they
       bypass the synchronizers and reach every register with a synchronous
       reset, which is why they cover 10,426 endpoints in shift and capture.
   * - ``occ_sel`` and ``scan_in`` in func, bounded by one and two core
       periods, with hold false
     - func
     - Both are static in mission mode and have no input delay.
   * - Tester inputs into the PLL clocks, bounded by one scan clock period,
       with hold false
     - shift, capture
     - ``occ_sel`` is read by the pulse counters only after ``scan_en``
       falls, and the scan inputs reach only scan data pins, which capture
       does not select. The tester holds both for a scan clock period.

A clock stop takes registers away from one clock in one mode only. In shift
the registers behind a PLL gate are timed on ``scan_clk``, and in the other
two modes on their PLL clock.

The table below is written by ``scripts/exceptions.sh``, which you run on a
placed or final database. It reads each mode's constraints in an OpenROAD
session of its own at SS and counts, for every path exception, the endpoints
of the paths between its points. For a clock stop it counts the register and
memory clock pins below the gate. Case analysis is marked as setting the mode
and is not counted. The column "Same clock" counts the endpoints whose
launching clock also clocks the capturing register or memory. In func mode,
``test_mode`` holds every PLL gate's enable at 1, and OpenSTA then passes no
rising edge through the ICG cell, so the script lifts that case analysis for
the lines between clocks. Their counts then equal those of capture mode.

The figures below come from the final database of the release pass
(the record of the release pass). Path exceptions cover 992 endpoints in func,
23,594 in shift and 24,524 in capture, 49,110 in all, the figure that sign-off records as excepted endpoints. Every path exception has 0 endpoints in the
"Same clock" column, so no path that starts and ends on one clock is excepted.
Each one runs between two functional clocks, from the scan clock into a PLL
clock, or from a port that has no clock at all.

Note that a hold false path from a reset pin or from a func tester input
removes no hold check, because a port without an input delay has none. Sign-off
asks for the pair on every asynchronous input, so these lines stay. On the
crossings the hold false paths remove 191 hold checks in func and 191 in
capture, and from the scan clock into the PLL clocks 9 in shift and 25 in
capture.

.. include:: exceptions.rst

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
       slew and load with slew held 40% under its limit
   * - clock trees
     - ``09_1_cts.odb``
     - one tree below each controller with leaves of at most 40 flops
       within 35 um on BUFx16f, memory clocks on the register trees, tree
       cells upsized or split where a clock pin's slew passes 65 ps at SS, chains
       stitched again leaf by leaf, setup repair at SS and hold repair at SS
       and FF
   * - routing
     - ``09_2_groute.odb``, ``09_3_route.odb``
     - signal nets of more than 48 gate inputs split into groups of at most
       48, each on its own copy of the driver, global routing with 55% of M2,
       45% of M3 and 15% of M4 to M7 held back, repair with the routed wires
       (slew held 10% under its limit),
       a report of every pin over its slew or capacitance limit, a check of
       every clock pin's slew at TT, detailed routing on M2 to M7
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

The placement stage repairs slew 40% under Liberty's 320 ps limit. In the
release pass one net, one BUFx10 for 100 gate inputs in an 8 x 37 um box,
read 221.8 ps on the placement estimate and 368.1 ps in sign-off's
extraction, 1.66 times as much; global routing's repair, 10% under the limit
on its own estimate, had passed it. At that ratio 192 ps on the placement
estimate reaches 319 ps routed. A fanout limit of 32 loads was tried in its
place: the repair then split 1,285 nets behind BUFx2 drivers and core setup
after placement fell from -10.6 to -320.6 ps. The margin mended that net
(114.7 ps routed) but not net17860, 84 gate inputs on one BUFx10 in an
11 x 20 um box, which read 130 ps on the placement estimate and 333.5 ps at
FF on the routed extraction, a ratio of 2.57 (``runs/slew_margin_pass.rst``).
Its driver's own slew is 75 ps, so the loss is in the routed tree, which the
estimate does not see.

Global routing's estimate does not see it either: it read 205.9 ps for that
net at FF. In the slew margin pass, all 106 nets with a data pin above 180 ps
at FF on the routed extraction had more than 16 gate inputs, and 105 of them
more than 32. Every pin above 250 ps sat on a net of more than 48. At their
worst pin, net17872, of 146 inputs, read under 100 ps on the global-route
estimate and 293.4 ps routed. Of the other 94 nets of more than 48 inputs, 92
came out 1% to 71% slower routed than that estimate, and two up to 3.1%
faster. The nets of 49 to 64
inputs reached at most 267.3 ps, and those of 65 or more up to 333.5 ps. A
split of the nets of more than 64 inputs alone then left a net of 63 inputs on
one BUFx10 at 351.4 ps at FF in the repair pass (``runs/repair_pass.rst``),
while no net of 48 inputs or fewer has come above 217.1 ps. So the global
routing stage first splits every signal net of more than 48 gate inputs that a
buffer or an inverter drives (``flow/load_split.tcl``): the loads are halved across the
longer side of their box until each group holds at most 48, the group
nearest the driver stays on it, and each other group gets a copy of the
driver, fed from the driver's input net and placed at the group's centre. On
the slew margin pass's clock tree database that split 229 nets with 253
copies, and left none whole; slack on the placement estimate moved by at
most 2.3 ps. On the repair pass's second route (RTL of dbc1dbf) it split 539
nets with 576 copies and left 12 nets of 50 to 63 inputs whole, because
flip-flops drive them. Its sign-off run found no data pin over the limit, the
worst at 296.4 ps at SS and 262.8 ps at FF. A split on the routed database was tried first and could not be
routed (``runs/split_trial.rst``).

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
each with rumur and gcc (``-O2 -mcx16``), runs it on four threads (or
``MODEL_THREADS``) with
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

The refill model (``model/refill.m``) follows the prefetch rows of one
inbound queue with a ring of eight entries. Doorbells, takes, line reads
issued by the refill rule, beats that return late and in any order against
the takes, failed reads and register writes that clear the rows all
interleave freely. A take that leaves two usable entries or fewer asks for
a read, which is issued or skipped (as when no descriptor tag is free) at any
later point, and a poll reads for a queue that holds two usable entries or
fewer. Memory holds, for every ring slot, the lap in which the host last
wrote it. The model checks that every take is handed the entry at the fetch
cursor as it was posted, that no row is written while it holds an entry not
yet taken, that a failed read stops the queue only when no usable entry is
left, and that a queue with a posted entry can always go on to take it.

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
   * - refill
     - as specified
     - pass
     - 237,633
     - about 1 s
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
   * - refill
     - every returned entry written
     - fails, row written while it holds an entry not yet taken
     - about 5,900
     - under 1 s
   * - refill
     - no producer snapshot
     - fails, rows hold entries of the window
     - about 300
     - under 1 s
   * - refill
     - no read at a poll
     - fails, deadlock
     - 18
     - under 1 s
   * - refill
     - failed read stops the queue at once
     - fails, a failed read stops the queue only at its first entry
     - about 900
     - under 1 s

The variants are made by the script from the models with one constant or
guard changed, and each must fail with its own error, so you can see that the
checks work. Without forwarding, a doorbell that sets producer 2 and a take of
the same queue one cycle later write back producer 1, and the doorbell is
lost. A take chosen from the pending flag alone, one cycle after another take
of a queue with one posted entry, moves the fetch cursor past the producer.
Without the snapshot, a line read issued while one entry was posted serves a
second entry that was posted during the read, with the old descriptor.
A refill that writes every returned entry overwrites an entry of the current
line that is still to be taken, when the next line returns early. Without a
read at a poll, a queue whose read was thrown away by a register write is
never read again. A failed read that stops its queue at once leaves usable
entries that are never served.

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
- A read-ahead line may return before the rows it would fill are free, so a
  returned entry is written only into a free row, and the line is read again
  for the entries left out.
- The rows written by one read become usable together at its last beat, and
  a read issued by a take may follow further takes of its queue, so the read
  is named by the first missing entry rather than by the cursor.

The refill model leaves out the scheduler's stage timing (a read is issued at
any point after the take that asks for it), more than one queue, the
outbound direction, and resets. The models leave out the byte layout (an entry's data is its identity, one
beat per read and per frame, one entry per staging row), poison, resets, the
message spacing, the held status words and the write arbiter's priorities
(any order is allowed), the reuse of ring slots (one round, then a fresh
start), and the clock crossings except as pointer copies that step by one. The testbench
covers these.

Each counterexample is a case in the collide run:

- doorbells of one queue every few fabric cycles while that queue dispatches
  and completes, checking that every entry moves once and Q_CURSORS ends at
  the last producer value,
- doorbells that post one entry at a time, with a trap descriptor beyond the
  producer cursor, checking that its buffer is never read or written, and
- a doorbell for entry 1 while the line read for entry 0 is in flight, with
  the old contents of entry 1 pointing at a trap buffer.

The refill counterexamples are cases of the fetcher's unit bench. It returns
a read-ahead line before the rows it fills are free, throws a read away with
a register write and then polls, and checks every entry handed out against
the descriptor that was posted for it.

Testbench runs
--------------

.. list-table:: Runs
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it drives and checks
   * - workload
     - eight queues each way, 256-byte entries at offsets 0, 1, 3, 8 and 31 and
       packed starts inside a row, INT on every entry, read latency 159 ns,
       repeated from a full reset for seeds 1 to 8. Reports each seed's rates,
       the lowest of each direction and the latency, and gives the activity
       for power.
   * - aligned
     - as workload with every buffer 32-byte aligned, reporting its own rate,
       then three outbound cases without interrupts at random offsets, each
       reporting its rate, which the sign-off judges against 100%: mixed6
       (six queues, 256 to 1,024 bytes, 100 ns), short5 (five queues, 256
       bytes, 60 ns) and long5 (five queues, 256 bytes, 150 ns)
   * - offset31
     - 258-byte entries at offset 31, reporting the rate
   * - size325
     - 325-byte entries at offset 0 on eight outbound queues, three reads each,
       reporting the outbound rate
   * - queues9_12
     - the workload's outbound traffic beside inbound frames sent in turn to
       nine queues and then to twelve others, reporting the inbound rate of each
   * - queues18
     - as queues9_12 with 18 inbound queues, so that every inbound line is read
       twice, reporting both rates
   * - transit
     - entries of 1 to 4,096 bytes at every byte offset in each direction, with
       the fabric unpaced, then the workload's traffic with an interrupt on
       every entry, reporting the largest transit each way and failing when
       inbound transit in that traffic is above 16 ns
   * - random
     - random sizes, offsets, queue counts, frames across lines, return order
       (with reads that return after both of their neighbours), ready and
       credit stalls, frames for queues without entries
   * - ecc
     - single and double errors and read errors at entry boundaries in both
       directions, and in descriptor lines, a single error at each of the 72
       bit positions of a word in each direction, two outbound frames cut
       by a failed second line, one inside a row and one on a row boundary,
       and errors in return words that hold no byte the engine uses (beside an
       8-byte entry, and in an entry that its line read does not write).
       Last, three inbound queues take frames timed against the return of a
       line's second read, one core cycle later in each of 32 rounds
   * - reset_core
     - core reset alone in mid-traffic, credits after it, and the first
       access after it, then three core resets in a frame that has run out of
       transmit credits, with credits coming back during the reset, 2 ns after
       it and 300 ns after it
   * - reset_link
     - link reset alone in mid-traffic a few ns after an outbound entry is
       accepted while all 32 data tags are out, RESET statuses, no read of an
       entry that completes with RESET after the flush, the first frame after
       the reset, an inbound entry closed before its first byte, a damaged
       return discarded after the flush, and the first credit after it
   * - reset_fab
     - fabric reset alone in mid-traffic, and the first access after it
   * - registers
     - at-speed capture of each clock controller, ``scan_clk`` pulses in
       shift (see below), every register, reset values, RW1C, size and alignment
       errors, core registers while the core is not ready, and a queue and
       then the engine disabled in the middle of an outbound frame
   * - collide
     - doorbells, takes and completions of one queue in the same cycles, a
       doorbell during a line read, the counterexamples of the protocol
       models listed above, and Q_BASE_LO writes that move an enabled
       inbound queue's ring once after its next entries have been read and
       once while their line read is in flight, then the frame ends below.
       Then every queue is turned inbound and its ring is moved while its
       line read is in flight. Last, four of those queues take frames of one
       to four entries, with line reads returning in order after 25 ns,
       while Q_CFG, Q_BASE_LO and Q_BASE_HI of a random one of them are
       written 300 times with the values they hold.
   * - small
     - 1- to 16-byte entries and out-of-order returns, with the assertion that
       every Gray register changes by at most one bit per cycle, then the
       frame ends below

The sign-off's bench check takes at most twelve runs, so size325, queues9_12
and queues18 run only from ``tb/run.sh``. Each prints its rates under its own
name (``size325_outbound_rate_pct``, for example), and no limit applies to
them.

In reset_link a read that the fabric accepts within two core cycles of the
fall of ``link_rst_n`` counts as issued before the flush, because the issue
register may already hold it. Any later read of an entry that completes with
RESET fails the run.

The small run ends with the frame ends, and the collide run has them before
its last step. They are two rounds of outbound frames on every queue that the
run has left free (56 queues in small and 62 in collide, which together cover
all 64). Their EOF entries fall at every slot of a descriptor line, and each
queue's last frame of a round ends at slot 0, whose EOF flag comes with the
line, or at slot 3, whose flag follows a take.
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
