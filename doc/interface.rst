Abakan-QDE interface
====================

Abakan-QDE is the queued descriptor I/O engine of one channel link. Your host
program posts rings of 16-byte entries in host memory and rings a doorbell over
AHB-Lite. The engine reads the entries, moves each entry's bytes between host
memory (the memory-fabric port, west) and the channel link layer (the link
port, east), writes a status word into each entry when its last byte has been
accepted, and then sends an interrupt message if the entry asks for one.

This document gives everything that can be seen at the ports and registers. A
testbench written from it alone must be able to check every transfer. The
clocks are asynchronous to each other, so every rule that relates two clocks is
given in nanoseconds or as an order, never as a cycle count across domains.
The rules hold with each clock at its listed frequency.

Ports
-----

Every output is driven by a flop and every input lands in a flop, except the
clocks and resets. Vectors are little-endian: byte ``i`` of a 256-bit data bus
is on bits ``8i+7:8i``, and byte ``i`` is at the lowest address plus ``i``.

.. list-table:: Clock, reset and test pins (south)
   :header-rows: 1
   :widths: 18 6 6 12 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_pll_clk``
     - in
     - 1
     -
     - core PLL clock, 1.0 GHz, through the core clock controller
   * - ``link_pll_clk``
     - in
     - 1
     -
     - link PLL clock, 781.25 MHz, through the link clock controller
   * - ``ahb_hclk``
     - in
     - 1
     -
     - fabric clock, 250 MHz, through the fabric clock controller
   * - ``scan_clk``
     - in
     - 1
     -
     - tester shift clock, 100 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low. It also resets the fabric stop outside the block.
   * - ``link_rst_n``
     - in
     - 1
     - async
     - link domain reset, active low. It also resets the link layer outside the block.
   * - ``ahb_hresetn``
     - in
     - 1
     - async
     - fabric domain reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift and capture. It changes only while every domain is in reset.
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift enable
   * - ``occ_sel``
     - in
     - 3
     - static
     - capture select: bit 0 core, bit 1 link, bit 2 fabric controller
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - chain outputs. They are 0 in RTL, and the chains are inserted by the flow.

.. list-table:: Memory-fabric port (west, core clock)
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``hst_rd_valid``
     - out
     - 1
     - read request valid
   * - ``hst_rd_ready``
     - in
     - 1
     - the fabric accepts the request
   * - ``hst_rd_addr``
     - out
     - 64
     - byte address of the first beat, 32-byte aligned (bits 4:0 are 0)
   * - ``hst_rd_beats``
     - out
     - 3
     - beats minus one: 0 to 4 mean 1 to 5 beats of 32 bytes. Values 5 to 7 are never sent.
   * - ``hst_rd_tag``
     - out
     - 6
     - 0 to NUM_TAGS-1 for data reads, 32 to 47 for descriptor line reads
   * - ``hst_rsp_valid``
     - in
     - 1
     - return beat valid
   * - ``hst_rsp_ready``
     - out
     - 1
     - the engine accepts the beat. It is low for data beats while the
       outbound staging holds enough for the link (see Rates, latency and
       transit).
   * - ``hst_rsp_tag``
     - in
     - 6
     - tag of the read that the beat belongs to
   * - ``hst_rsp_data``
     - in
     - 256
     - 32 bytes, byte 0 at the beat address
   * - ``hst_rsp_ecc``
     - in
     - 32
     - check byte ``k`` (bits ``8k+7:8k``) covers data word ``k`` (bits ``64k+63:64k``)
   * - ``hst_rsp_last``
     - in
     - 1
     - last beat of the read
   * - ``hst_rsp_err``
     - in
     - 1
     - the fabric could not read this beat, and its data is unusable
   * - ``hst_wr_valid``
     - out
     - 1
     - write beat valid
   * - ``hst_wr_ready``
     - in
     - 1
     - the fabric accepts the beat
   * - ``hst_wr_addr``
     - out
     - 64
     - 32-byte aligned beat address
   * - ``hst_wr_strb``
     - out
     - 32
     - byte enables, bit ``i`` for byte ``i``
   * - ``hst_wr_data``
     - out
     - 256
     - write data. Bytes whose enable is 0 are driven 0.
   * - ``hst_wr_ecc``
     - out
     - 32
     - check bytes over all 64 bits of each word as driven

.. list-table:: Link port (east, link clock)
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``lnk_tx_valid``
     - out
     - 1
     - transmit beat valid, sent only while the engine holds a credit
   * - ``lnk_tx_data``
     - out
     - 256
     - frame bytes, the frame's earliest byte of the beat on bits 7:0
   * - ``lnk_tx_ecc``
     - out
     - 32
     - check bytes, one per 64-bit word
   * - ``lnk_tx_sof``
     - out
     - 1
     - first beat of a frame
   * - ``lnk_tx_eof``
     - out
     - 1
     - last beat of a frame
   * - ``lnk_tx_bytes``
     - out
     - 5
     - valid bytes in the eof beat, 0 meaning 32. It is 0 on other beats.
   * - ``lnk_tx_queue``
     - out
     - 6
     - queue of the frame, on every beat
   * - ``lnk_tx_err``
     - out
     - 1
     - with eof, the frame is cut short (an abort beat)
   * - ``lnk_tx_credit``
     - in
     - 1
     - one transmit credit for every cycle it is high
   * - ``lnk_rx_valid``
     - in
     - 1
     - receive beat valid. The link layer sends it only while it holds a credit.
   * - ``lnk_rx_data``, ``lnk_rx_ecc``, ``lnk_rx_sof``, ``lnk_rx_eof``, ``lnk_rx_bytes``, ``lnk_rx_queue``, ``lnk_rx_err``
     - in
     - as tx
     - as the transmit ports of the same name
   * - ``lnk_rx_credit``
     - out
     - 1
     - one receive credit returned for every cycle it is high

.. list-table:: AHB-Lite slave (north, fabric clock)
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - IDLE 0, BUSY 1, NONSEQ 2, SEQ 3
   * - ``ahb_hwrite``
     - in
     - 1
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - transfer size. Only 2 (32 bits) is accepted.
   * - ``ahb_hready``
     - in
     - 1
     - the bus's HREADY, high when the previous transfer ends
   * - ``ahb_hwdata``
     - in
     - 32
     - write data, in the data phase
   * - ``ahb_hrdata``
     - out
     - 32
     - read data, valid in the last cycle of the data phase
   * - ``ahb_hreadyout``
     - out
     - 1
     - low to insert a wait state
   * - ``ahb_hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR

Memory-fabric protocol
----------------------

A read request is transferred in a cycle in which ``hst_rd_valid`` and
``hst_rd_ready`` are both high. A read of B beats returns B beats in address
order, every one with the request's tag and ``hst_rsp_last`` on the last. Once
the fabric presents the first beat of a read, it presents all the beats of that
read before a beat of any other read, so beats of different reads never
interleave. Reads complete in any order. A return beat is transferred in a
cycle in which ``hst_rsp_valid`` and ``hst_rsp_ready`` are both high.

The engine never has two reads outstanding with one tag, and it reuses a tag
only after the last beat of its read has been transferred. A return with a tag
that has no read outstanding breaks the protocol, and the result is not
specified.

The engine reads only the 32-byte beats that hold a byte of the entry's buffer
or of the descriptor line that it needs. An entry of B beats is read as
``ceil(B/5)`` reads in address order, each of five beats except the last. A
descriptor line is one read of two beats at a 64-byte aligned address, with a
tag from 32 to 47. A 256-byte entry at any byte offset therefore takes two data
tags.

Read latency is counted in core cycles from the cycle in which a request is
accepted (``hst_rd_valid`` and ``hst_rd_ready`` high) to the cycle in which the
last beat of its read is presented (``hst_rsp_valid`` and ``hst_rsp_last``
high with its tag). The first beat of a read of B beats that returns without
gaps is presented B - 1 cycles earlier. The latency is counted to the last
beat because a tag is outside the engine until then, so it is the interval
that the requirement's tolerance of tags x 128 bytes / 25 GB/s (163.84 ns at
32 tags) bounds. The testbench sets it.

The engine can request a tag again 3 cycles after the cycle in which the last
beat of its read is transferred, when the request port is free.

A write beat is transferred in a cycle in which ``hst_wr_valid`` and
``hst_wr_ready`` are both high. The engine holds a read request or a write
beat, with its payload, until the fabric takes it, unless a core reset comes
first. Writes are posted, have no response and are performed in the order they
are transferred. A write beat carries bytes of one entry's buffer, one or two
status words, or one interrupt message, never a mix. Every write beat has at
least one byte enabled, except in the one case given under Resets.

Link protocol
-------------

Each direction runs on credits. The sender holds a count of credits, sends a
beat only while the count is above zero, and the receiver returns one credit
for every cycle in which its credit output is high. The engine counts up to 255
transmit credits.

A frame is one or more beats, with ``sof`` on the first, ``eof`` on the last and
the queue number on every beat. A beat can be both sof and eof. Bytes are
packed, so every beat but the last carries 32 bytes, and ``bytes`` gives the
count in the eof beat (0 meaning 32). Frames are never interleaved within one
direction. A beat with ``eof`` and ``err`` is an abort beat. The frame is cut
short, its bytes must not be used, and the abort beat's data and byte count
carry nothing. The engine sends an abort beat with 0 in every data and check
bit.

In an eof beat that the engine sends, the bytes past the frame's end carry no
meaning, but the check bytes still cover each word as sent. A word whose valid
bytes are intact therefore decodes clean, and a word with a poisoned valid byte
decodes as uncorrectable.

Outbound, a frame carries the buffers of consecutive entries of one queue in
ring order, from the entry after the previous frame's EOF entry up to and
including the next entry with EOF set. Inbound, a frame names its queue on its
first beat, and the engine uses the queue number of the sof beat.

After a link reset the engine holds no transmit credits and the link layer
holds no receive credits. The engine then returns 128 receive credits, one per
cycle, and afterwards one credit for every inbound staging row that it frees
and one for every received beat that it discards. While the link domain is out
of reset the following holds, and your testbench can check it once traffic has
stopped and the core has drained:

   credits held by the link layer + beats in flight + rows occupied in the
   inbound staging + credits the engine still owes = 128

AHB-Lite slave
--------------

The slave takes the address phase of a transfer in a cycle with ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` high. IDLE and BUSY transfers get OKAY
with no wait state. A transfer with ``ahb_hsize`` other than 2 or an address
that is not 4-byte aligned gets an ERROR response and has no effect.

An ERROR response lasts two cycles: ``ahb_hresp`` high with ``ahb_hreadyout``
low, then ``ahb_hresp`` high with ``ahb_hreadyout`` high. Registers of the
fabric domain (ID, STATUS, ERROR and DROP_QUEUE) answer after exactly two wait
states, because every AHB-Lite input and output has a flop next to its pin.
Registers of the core domain are reached through a request handshake that
crosses into the core clock, so they answer after more wait states, which the
slave inserts until the answer returns. Such an access ends within 32
``ahb_hclk`` cycles while the core is ready. A write to a core register has
taken effect in the core when its data phase ends, so core-register accesses
take effect in AHB order.

SEC-DED code
------------

Every 64-bit data word on the fabric and link ports carries one check byte of
a (72,64) extended Hamming code. Number the positions of a 71-bit Hamming
codeword 1 to 71. Check bits ``c0`` to ``c6`` sit at positions 1, 2, 4, 8, 16,
32 and 64, and data bits ``d0`` to ``d63`` fill the other positions in
increasing order (``d0`` at 3, ``d1`` at 5, ``d2`` at 6, ``d3`` at 7, ``d4`` at
9, and ``d63`` at 71). Check bit ``c_i`` is the XOR of every data bit whose
position has bit ``i`` set. Check bit ``c7`` is the XOR of all 64 data bits and
``c0`` to ``c6``. The check byte is ``{c7, c6, ..., c0}``.

To decode, let ``s`` be the recomputed ``c6..c0`` XOR the received ones, and
``p`` the XOR of all 72 received bits.

.. list-table:: Decoding
   :header-rows: 1

   * - ``s``
     - ``p``
     - Result
   * - 0
     - 0
     - clean
   * - 1 to 71
     - 1
     - single error at position ``s``, corrected if it is a data bit
   * - 0
     - 1
     - single error in ``c7``, data clean
   * - not 0
     - 0
     - uncorrectable
   * - 72 to 127
     - 1
     - counted as a single error, and no bit is flipped. Only three or more
       errors give this, and SEC-DED does not detect them reliably anyway.

A poisoned word is sent with its correct check byte XOR ``8'h03``, which
decodes as uncorrectable. Use these words to check an encoder:

.. list-table:: Check bytes
   :header-rows: 1

   * - Data word
     - Check byte
   * - ``64'h0000000000000000``
     - ``8'h00``
   * - ``64'h0000000000000001``
     - ``8'h83``
   * - ``64'h8000000000000000``
     - ``8'hC7``
   * - ``64'h0123456789ABCDEF``
     - ``8'h9C``
   * - ``64'hFFFFFFFFFFFFFFFF``
     - ``8'hFF``

Descriptors, status words and messages
--------------------------------------

Entry ``i`` of a queue is the 16 bytes at ring base + 16 x (``i`` mod ring
size). Four entries that share a 64-byte line are read together. The line is
aligned to 64 bytes because the ring base is.

.. list-table:: Descriptor entry
   :header-rows: 1

   * - Bytes
     - Bits
     - Field
   * - 0 to 7
     - 63:0
     - buffer address, any byte alignment
   * - 8 to 9
     - 11:0
     - length minus one (1 to 4096 bytes). Bits 15:12 are ignored.
   * - 10
     - 0
     - EOF, set on the last entry of an outbound frame. It is ignored inbound.
   * - 10
     - 1
     - INT, send an interrupt message after this entry completes
   * - 10
     - 7:2
     - ignored
   * - 11
     -
     - ignored
   * - 12 to 15
     -
     - status word, written by the engine. Software writes 0 before posting.

.. list-table:: Status word
   :header-rows: 1

   * - Bits
     - Field
   * - 12:0
     - bytes moved. Outbound it is the length. Inbound it is the number of bytes placed in this entry.
   * - 17:16
     - status: 0 OK, 1 DATA_ERROR, 2 RESET, 3 FRAME_ERROR
   * - 20
     - EOF. It is set only in an inbound entry in which the frame ended. It is 0 in an inbound entry cut by a link reset and in every outbound entry.
   * - 31
     - DONE, the entry is returned to software
   * - others
     - 0

A status word is written with one write beat to the 32-byte aligned beat that
holds it, with enables on its four bytes (``hst_wr_strb`` of ``32'h0000F000``
or ``32'hF0000000``). The two entries that share a 32-byte half line may be
written by one beat with enables on both status words (``32'hF000F000``), and
only when both are complete. To combine them, the engine holds the status word
of the first entry of a half line (descriptor address bit 4 clear) for up to
128 core cycles while it waits for the second entry to complete, so that
word can be written that much later than it would be alone. It writes the
held word alone when the wait ends, when the queue's next entry completes and
is not its partner, or when it has no room to hold it. Entries of other queues
are written meanwhile. When both entries complete close together, whether they
are combined is free.

When more than one status applies to an entry, the first of RESET,
FRAME_ERROR, DATA_ERROR and OK that applies is written.

An interrupt message is one write beat to the address that INT_ADDR holds when
the message is sent, with enables ``32'h000000FF`` and bytes 0 to 7 holding the
64-bit value of the queue number. Every other byte is 0. The message is sent
when the engine picks it for the write channel, after its request and no later
than the first cycle in which its beat is presented.

Queues
------

The engine serves 64 queues. Each has a ring of 2^SIZE_LOG2 entries (SIZE_LOG2
from 2 to 12), a direction and an enable, and three 16-bit cursors that count
entries and wrap freely. The producer cursor, written by a doorbell, names the
entry after the last one posted. The fetch cursor names the next entry to
dispatch, and the completion cursor the next entry to complete.

After a core reset every cursor is 0, and the engine never moves the fetch or
completion cursor backwards. You must keep these software rules, and the
result of breaking one is not specified:

- producer minus completion is at most the ring size (modulo 2^16),
- a doorbell never moves the producer cursor backwards, and
- on an outbound queue, a doorbell never leaves a frame partly posted, so the
  entry before the new producer cursor has EOF set.

Set the ring base and SIZE_LOG2 while the queue is disabled. A doorbell to a
disabled queue sets its producer cursor and nothing else.

Dispatch. The engine dispatches an entry of a queue only while CTRL.ENABLE and
the queue's ENABLE are both set and the fetch cursor is behind the producer
cursor. Entries of one queue are dispatched, moved and completed in ring order.
The order between queues is free, except that outbound frames are sent whole
and one at a time. The engine serves the queues round robin, and an outbound
queue sends one frame per turn. When you disable a queue, or clear
CTRL.ENABLE, in the middle of an outbound frame, the engine finishes that frame
before it stops, and it reads the frame's remaining descriptor lines to do so.
A frame is in the middle once its first entry has been dispatched, and until
then it waits for the enables. A Q_CFG write that sets INBOUND in the middle
of an outbound frame cuts the frame as a failed descriptor line does (see
Errors and poison), and ENABLE keeps the value written. The engine reads a
descriptor line for an entry only after the doorbell that posted the entry, and
never moves data for an entry that was not posted when its line was read (it
reads the line again for later entries).

Outbound. Every byte of a frame goes out exactly once, in ring order. An entry
is accepted when the link beat that holds its last byte is sent. Its status is
OK, or DATA_ERROR when one of its bytes was sent in a poisoned word.

Inbound. A frame is placed into consecutive posted entries of its queue. Each
entry takes bytes up to its length, and an entry that the frame ends in takes
the rest and gets EOF. The next frame starts in a new entry. An inbound entry is
complete when its last write beat has been transferred, and its status write
follows that beat.

A frame whose queue has no posted entry at its start is dropped. This covers a
disabled queue, an outbound queue and a queue whose fetch cursor equals its
producer cursor. Every beat of the dropped frame up to its eof is discarded and
returns its credit, and ERROR.RX_DROPPED and DROP_QUEUE are set. A frame that
runs out of posted entries in its middle is handled in the same way from that
point. The entries it has already filled complete with their own status and EOF
0, and ERROR.RX_DROPPED and DROP_QUEUE report the cut. A queue disabled in the
middle of a frame is handled the same way from its next entry. While a posted
entry exists but its descriptor is still being read, the engine waits for it
and does not drop. While CTRL.ENABLE is 0, an inbound frame for a queue with a
posted entry waits, and the inbound frames behind it wait too.

A frame that ends with an abort beat sets ERROR.RX_FRAME_ERROR. If an entry was
partly filled by it, that entry completes with FRAME_ERROR, EOF set and the
bytes placed so far. Entries that the frame filled before stay as they
completed. A frame that is only an abort beat takes no entry.

Completion. Status words of one queue are written in ring order, and the
completion cursor advances once the status write has been transferred. The
order between queues is free. The engine never writes an entry's status
before the entry's last byte has been accepted, outbound by the link and
inbound by the fabric. Beyond the 128-cycle hold, the delay of a status write
is not bounded, because it depends on the writes of other queues.

Interrupts. An entry with INT set raises a request for its queue once its
status write has been transferred. Each queue has at most one unsent message,
and every request of that queue before the message is sent folds into it. The
engine presents a message no earlier than 128 core cycles after it presented the
previous one, and the order between queues is free. Your testbench should
check that every request is followed by a message of its queue, and that every
message follows at least one request since the previous message of that queue.

Registers
---------

Accesses are 32 bits wide. Offsets not listed read 0 and ignore writes, with
OKAY. Bits that the table does not name read 0 and ignore writes. A write to a
read-only register is ignored with OKAY.

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 16 8 8 56

   * - Offset
     - Name
     - Access
     - Domain
     - Fields
   * - ``0x000``
     - ID
     - RO
     - fabric
     - ``0x51DE0001``
   * - ``0x004``
     - CTRL
     - RW
     - core
     - [0] ENABLE. The engine dispatches and reads descriptors only while it is set, except to finish an outbound frame in progress. Reset 0.
   * - ``0x008``
     - STATUS
     - RO
     - fabric
     - [0] CORE_READY, [1] LINK_READY
   * - ``0x00C``
     - ERROR
     - RW1C
     - fabric
     - [0] HOST_CORRECTED, [1] HOST_UNCORRECTABLE, [2] HOST_READ_ERROR, [3] LINK_CORRECTED, [4] LINK_UNCORRECTABLE, [5] RX_DROPPED, [6] RX_FRAME_ERROR, [7] DESC_ERROR
   * - ``0x010``
     - DROP_QUEUE
     - RO
     - fabric
     - [5:0] queue of the last dropped inbound frame
   * - ``0x014``
     - INT_ADDR_LO
     - RW
     - core
     - [31:5] message address bits 31:5. Bits 4:0 read 0.
   * - ``0x018``
     - INT_ADDR_HI
     - RW
     - core
     - message address bits 63:32
   * - ``0x01C``
     - DOORBELL
     - WO
     - core
     - [5:0] queue, [31:16] new producer cursor. Reads 0.
   * - ``0x400+16q``
     - Q_BASE_LO
     - RW
     - core
     - [31:6] ring base bits 31:6. Bits 5:0 read 0.
   * - ``0x404+16q``
     - Q_BASE_HI
     - RW
     - core
     - ring base bits 63:32
   * - ``0x408+16q``
     - Q_CFG
     - RW
     - core
     - [3:0] SIZE_LOG2, [8] INBOUND, [9] ENABLE
   * - ``0x40C+16q``
     - Q_CURSORS
     - RO
     - core
     - [15:0] producer, [31:16] completion

Every register resets to 0 except ID and STATUS. The core-domain registers and
the queue state reset with ``core_rst_n``, the fabric-domain ones with
``ahb_hresetn``. An ERROR bit is set by every event of its kind and cleared by
writing 1 to it. When a set and a clear meet in one cycle, the bit stays set.

An event shows in ERROR and DROP_QUEUE within 100 ns, and STATUS follows a
domain into and out of reset within 20 ns. The 100 ns run from the transfer
of the beat that causes the event, or for RX_DROPPED and RX_FRAME_ERROR from
the time the engine reads that beat out of the inbound staging, which can be
much later while frames ahead of it wait there.

Errors and poison
-----------------

The engine checks every word of every return beat and of every received beat,
except an abort beat and a beat discarded while the core domain is in reset.
The link side checks a received beat before the core side decides where its
bytes go, so the beats of a frame that is later dropped (no posted entry, or
the queue ran out of entries) are checked too. A single-bit error is
corrected and sets HOST_CORRECTED or LINK_CORRECTED. An uncorrectable word
sets HOST_UNCORRECTABLE or LINK_UNCORRECTABLE, and a return beat with
``hst_rsp_err`` sets HOST_READ_ERROR.

Data is staged in 64-bit words, packed as the bytes leave the engine: outbound
as the frame's bytes, inbound as received. A staging word is poisoned when it
takes a payload byte from an uncorrectable word or from a beat with
``hst_rsp_err``. Every outgoing word that takes a byte from a poisoned staging
word is sent with its check byte XOR ``8'h03``. Every entry with a byte in a
poisoned staging word completes with DATA_ERROR. Packing puts the bytes of
neighbouring entries into shared words, so an entry whose own bytes arrived
intact can still fail because its neighbour's word was poisoned. Your testbench
predicts the failing set from the packed byte positions.

A descriptor line that holds an uncorrectable word or came from a beat with
``hst_rsp_err`` sets DESC_ERROR when it returns. Only the entries that the
read is used for count: entries past the producer cursor at the read's issue,
entries already held, and entries whose prefetch row still holds an earlier
entry are read again later, and an error in them sets DESC_ERROR only through
the read that brings them. Their damaged words still set HOST_CORRECTED or
HOST_UNCORRECTABLE. The engine drops the line and clears the queue's ENABLE bit once
the fetch cursor reaches the first entry that the line should have brought,
so an inbound queue still serves the entries it read before. An outbound frame in progress on that queue is cut after
the entries read from earlier lines. Every byte of those entries is sent, each
of them completes with its own status, and an abort beat follows. The beat
before the abort beat has no eof, and its bytes past the last entry's end carry
no meaning, as in an eof beat. When you enable the queue again, the engine
reads the line again and goes on from the fetch cursor, so the rest of the
frame's entries go out as a new frame.

Resets
------

Each domain has its own reset pin. Hold each reset pin low for at least 16 ns.
A pin is asserted asynchronously and released through a two-flop synchronizer
in its own clock, so the domain leaves reset two rising edges of its clock
after the pin rises (three if the pin rises within the setup time of an edge).
Inputs sampled at those two edges are ignored, and the input sampled at the
next edge is the first one handled. While a domain is in reset its ports accept
nothing.

.. list-table:: Ports of a domain in reset
   :header-rows: 1

   * - Domain
     - Outputs while in reset
   * - core
     - ``hst_rd_valid``, ``hst_wr_valid`` and ``hst_rsp_ready`` low
   * - link
     - ``lnk_tx_valid`` and ``lnk_rx_credit`` low
   * - fabric
     - ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY. A transfer is not seen and has no effect.

The staging buffers between the core and link domains are emptied on both sides
whenever either domain is in reset.

Core reset alone. Every queue's state, CTRL and INT_ADDR are cleared, and all
reads in flight are forgotten (the fabric stop is reset by the same pin). A
core-register access in flight when ``core_rst_n`` falls ends OKAY or ERROR,
and the reset clears what it wrote. After the synchronizer releases, the engine
clears the state table with 128 writes, and the core domain counts as in reset
until that sweep ends. It ends at most 140 core cycles after ``core_rst_n``
rises. Meanwhile:

- an access to a core register gets ERROR and has no effect, and STATUS.CORE_READY is 0,
- a frame in progress on ``lnk_tx`` ends with an abort beat as soon as a credit is held,
  and no other beat is sent before it, even when the first credit comes after the sweep,
- the link side accepts every received beat and discards it with its credit
  returned, until the first sof that it sees after the core is ready, and
- the link side returns one credit for every inbound staging row that the reset emptied.

The link layer keeps its credits, so the credit sum above stays at 128. No
error bit is set by beats discarded in a reset. A frame whose sof arrives
less than 130 ns after ``core_rst_n`` rises is discarded whole, because the
sweep alone takes 128 cycles. A frame whose sof arrives 150 ns or more after it
is received. Between the two either can happen, and a frame is never split.

Link reset alone. The link layer is reset by the same pin. The engine holds no
transmit credits and owes 128 receive credits, which it returns from the first
cycle after the link domain leaves reset. In the core domain, the reset starts
a flush, which marks every data read in flight discarded and issues no new data
read. Reads resume when the flush ends, two core cycles after ``link_rst_n``
rises. A discarded read's returns write nothing, and its tag is used again only
after its last beat. Every outbound entry whose acceptance the core domain has
not yet seen completes with RESET and bytes equal to its length, and so does
every entry dispatched while the flush lasts. The acceptance records in flight
are flushed with the link layer, so this can include an entry whose last beat
left ``lnk_tx`` up to 20 ns before ``link_rst_n`` fell. Such an
entry completes with RESET or with the status it would have had without the
reset, and an entry whose last beat left earlier completes with its own status.
The rest of an outbound frame cut by the reset, up to and including its EOF
entry, also completes with RESET without moving data, so no partial frame is
sent later.

An inbound entry being filled when the link reset comes completes with RESET
and the bytes written so far. The engine can take an entry as soon as the
received bytes for it are in the inbound staging, before the entries ahead of
it are written, so a reset can cut more than one entry of a queue, and every
cut entry after the first has no byte written. If none of an entry's bytes was
written, the engine closes it with one write beat with no byte enabled before
its status write.
That beat has ``hst_wr_strb``, data and check bytes all 0 (the check bytes of
all-zero data), and it is addressed to the beat that holds the entry's first
byte or to the beat below it. The fabric accepts it and writes nothing. Queue
state and registers are kept.

Fabric reset alone. ERROR and DROP_QUEUE clear, and the engine keeps moving
data. A core-register access whose request was in flight when the reset came
either takes full effect or none, and which is free. Error events that occur
while the fabric domain is in reset are lost, and no event is reported that did
not occur.

First access after each reset. A transfer in the first cycle after each reset
ends is handled normally:

.. list-table:: First cycle after a reset
   :header-rows: 1

   * - Reset
     - Where it ends
     - First access
   * - core
     - STATUS.CORE_READY reads 1 in the fabric domain
     - a core-register access whose address phase is in that cycle is performed
   * - core
     - the synchronizer releases
     - ``hst_rsp_ready`` is driven high at the third rising edge after the pin
       rises (the fourth if the pin rises within the setup time of an edge), and
       reads start once the software enables a queue
   * - core, link side
     - 150 ns after ``core_rst_n`` rises
     - a sof received in the next cycle starts a frame that is received
   * - link
     - the link domain leaves reset
     - a ``lnk_tx_credit`` pulse in the next cycle is counted, and the 128 receive
       credits start. The first is driven high at the third rising edge after the
       pin rises (the fourth if the pin rises within the setup time of an edge).
   * - fabric
     - the fabric domain leaves reset
     - an AHB transfer whose address phase is in the next cycle is performed

Where requests meet
-------------------

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Doorbell, dispatch and completion of one queue in the same few cycles
     - Each is a change of its own cursor, applied one at a time through one
       read-modify-write stage, so none is lost and their order does not
       change the result. A dispatch that finds the fetch cursor equal to the
       producer cursor does nothing.
   * - Two doorbells of one queue
     - applied in AHB order, and the later value stands
   * - Q_CURSORS read while the queue runs
     - returns the cursors after every update that passed the stage before the
       read, and a completion cursor between its values at the start and end
       of the access
   * - Q_CFG or Q_BASE write while the scheduler uses the queue
     - the write is applied in the same stage and keeps the cursors. It
       clears the queue's prefetched entries, so every entry not yet
       dispatched is read again with the new base and size. Doorbells and
       writes to CTRL and INT_ADDR keep them.
   * - Doorbell while the queue's descriptor line is being read
     - the read keeps the producer cursor as it was when it was issued, so
       entries posted by the doorbell are dispatched after a later read has
       brought them
   * - Two entries sharing a half line complete together
     - one combined status write or two in ring order, and either is allowed
   * - Several interrupt requests of one queue before its message is sent
     - one message
   * - An inbound buffer beat and a status or message beat ready for the write
       channel in the same cycle
     - The buffer beat goes first. A status or message beat that has waited
       for eight cycles goes next, ahead of further buffer beats.
   * - A poisoned staging word holding bytes of two entries
     - both entries complete with DATA_ERROR
   * - Inbound frame for a queue with no posted entry
     - dropped through its eof, credits returned, RX_DROPPED and DROP_QUEUE set
   * - ERROR bit set and cleared in one cycle
     - stays set
   * - Access in the first cycle after a reset ends
     - performed normally, as in the table above

Rates, latency and transit
--------------------------

The rate of a direction is the percentage of link cycles that carry a beat,
over a window that starts 1 us after the first request and lasts at least 4 us,
with a transmit credit every cycle, the fabric ready every cycle and every
transfer kept to the software rules. Outbound, the engine sustains one beat
per link cycle for entries of 256 bytes or more at any byte alignment, when
every read's last beat, including any wait for the return port, is presented
within about 160.5 ns of its acceptance, and at least five queues are active.

The workload run applies its read latency of 159 ns to the last beat of every
read. It repeats its traffic from a full reset for seeds 1 to 8, and the figure
of each direction is the lowest of the eight. The run ``workload_first_beat``
repeats the same traffic with the latency applied to the first beat instead and
prints its figures with the prefix ``first_beat_``, so you can see how much the
definition moves the rates. The sign-off does not run it, and no limit applies
to its figures.

Inbound, the engine holds four entries per queue and reads a queue's next
descriptor line ahead, once two of the entries it holds are left. A line read
takes one read latency plus about 11 ns (about 170 ns at 159 ns). A frame
that arrives before its entry has been read waits, and every frame behind it
in the inbound staging waits too. Full inbound rate with 256-byte entries
therefore needs the three frames that follow a line read's issue on its queue
to take at least one such round trip, which with frames sent to the queues in
turn takes at least six queues. With nine queues or more, the last entries of
a line return while their rows still hold the line before, and the engine
reads the line a second time for them, which costs read bandwidth but no
wait. The status words and messages share the write channel with inbound
data, and they fit beside full rate in both directions only while the two
status words of a half line go out in one beat. With frames sent to more than
about twelve queues in turn, the two entries of a half line complete more than
128 core cycles apart and their words go out alone. At 18 queues each way the
channel then needs 11.08 beats per 10.24 ns, which leaves about 92%. These
figures are estimates. The specification gives the measured rates under
Measured rates.

The transit time of an outgoing beat runs from the latest arrival among the
incoming beats that hold its bytes or any earlier byte of its frame, to its
departure at the other edge. So a beat is never charged for waiting on a byte
that had not arrived. An incoming beat arrives in the cycle in which it is
transferred in (``hst_rsp_valid`` and ``hst_rsp_ready`` high, or
``lnk_rx_valid`` high), and an outgoing beat departs in the cycle in which it
is transferred out (``lnk_tx_valid`` high, or ``hst_wr_valid`` and
``hst_wr_ready`` high). A direction's transit figure is the largest over all
outgoing data beats, measured with no backpressure and with every inbound
frame's entries already in a descriptor line read before the frame arrives.
The specification's limit is 16 ns.

The fabric can return up to 32 bytes a core cycle and the link sends 25, so
the engine bounds the outbound queue at the return port. It holds
``hst_rsp_ready`` low for data beats while the staging rows up to its last
accepted data beat reach 13 rows ahead of the link, and only while at least 8
rows that the link can send are waiting. Descriptor line beats are not held.
When a line beat is presented during a hold, ``hst_rsp_ready`` rises in the
next cycle and stays high until the line read's last beat is transferred. A
line read can still wait behind a data read that is held. A held beat has not
arrived, and its wait counts in the read latency. The engine also issues
data reads no faster than the link sends their bytes, with a burst of 512
bytes, so that data reads do not queue at the fabric ahead of the descriptor
line reads.

Outbound transit stays within the limit when the fabric returns the reads in
the order of their requests. The testbench measures it for entries of 1 to
4,096 bytes at byte offsets 0 to 31 with 40 cycles to the first beat, and
under the workload's traffic at 159 cycles to the last beat for seeds 1 to 8.
Frames leave in order, so a read that returns after a later one leaves every
beat that has arrived behind it waiting, and outbound transit can then exceed
the limit. Even then a beat waits only for the beats ahead of it on the link.
With the fabric returning any due read one time in five, the testbench
measures at most 10.59 ns from the later of a beat's own arrival and the
departure of the link's beat before it to the beat's departure.

Inbound transit stays within the limit for entries
of 1 to 4,096 bytes at any offset, when every frame arrives after the line
read of its entries has returned, both for frames one at a time and under the
workload's traffic with an interrupt requested by every entry.
The specification lists the measured figures under Measured rates.

Some cases cannot run at full rate with these ports and memories. The
testbench measures each of them and reports its figure:

.. list-table:: Cases below full rate
   :header-rows: 1
   :widths: 36 40 24

   * - Case
     - Why
     - Run
   * - 256-byte entries at a read latency above about 160.5 ns
     - 32 tags of 128 bytes allow 163.84 ns from one request on a tag to the
       next, and the engine keeps about 3.3 ns of that. The 144 outbound
       staging rows hold 184.32 ns, of which about 16.4 ns goes to the loop
       around the staging, so they hold full rate to about 168 ns. Both are
       estimates.
     - workload (unaligned), aligned
   * - Entries of 290 to 380, 450 to 507 and 610 to 633 bytes at their
       worst offsets
     - an entry of B beats takes ``ceil(B/5)`` reads, so each tag carries
       less than the 127 bytes that 32 tags need at 159 ns (325 bytes at
       offset 0 take three reads and give about 85%, an estimate)
     - size325
   * - Entries of 258 to 324 bytes at their worst offsets
     - the read and write channels are short of beats (258 bytes at offset
       31 needs 11 beats in 10.32 ns, about 94%)
     - offset31
   * - Fewer than five active outbound queues, or an outbound frame that
       crosses a 64-byte descriptor line
     - one line per queue covers four entries, and the next line takes one
       read latency plus about 11 ns
     - random
   * - Inbound frames that need a queue's next line within one descriptor
       round trip of that line read's issue (256-byte frames to fewer than
       six queues in turn)
     - the frame waits for the line read, and the inbound staging waits
       behind it
     - workload, offset31
   * - Inbound frames to nine or more queues in turn while outbound runs
       unaligned 256-byte entries at full rate
     - each inbound line is read twice, so read returns need 10.5 beats per
       10.24 ns, and queues without a note take through the state table
       stage (queues18: 95.62% outbound, 89.60% inbound)
     - queues9_12, queues18
   * - Entries below 256 bytes
     - no rate is required
     - small
