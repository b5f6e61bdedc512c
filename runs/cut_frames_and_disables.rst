Cut frames, mid-frame disables and the mutant check
===================================================

These runs are ``tb/run.sh`` (seed 1, all twelve runs) and ``signoff run
signoff/qde.toml --only lock,design,bench,coverage,mutants -j 4``, both on the
RTL and bench of commit 7f089ef. The failing lines come from the same bench on
the RTL of commit 96ca4a6.

Three faults broke the outbound rules of the interface document. A frame cut
by a failed descriptor line inside a staging row spent its open row on the
abort beat, so the row's bytes never left while the entries that ended in it
completed OK. ``qde_link_tx`` now sends that row, padded by the tag tracker,
as an ordinary beat without eof and then the abort beat. Clearing a queue's
ENABLE inside a frame turned the frame lock into an abort, and clearing
CTRL.ENABLE stalled the frame, because the poll, the take and the next line
read needed both enables. The queue that holds the frame lock now stays
eligible until its EOF entry is taken.

::

   [1700.85 ns] ERROR: lnk_tx frame of queue 47 aborted after 96 of its 123 bytes
   [1710.50 ns] ERROR: queue 47 entry 3: status 80000018 written before its last byte was sent on lnk_tx
   [7297.01 ns] ERROR: lnk_tx frame of queue 11 aborted
   [12299.21 ns] ERROR: queue 11 entry 4 (outbound, 200 bytes) never completed

The mutant check kept ``qde_desc_fetch`` and ``qde_out_fill`` as written,
because Yosys wrote two indexed part-select writes with a negative base that
Verilator reads as base 0. Both writes now select their field by compare, and
the exceptions are gone. The draw then reached the fetcher's per-queue EOF
flags and one lane of the return decoder, and five mutants survived there
(queues 31, 40 and 59, and the data bit at position 28). The small and
collide runs now end with outbound frames on every free queue whose EOF
entries fall at every slot of a line, and the ecc run puts a single error at
each of the 72 positions in every word lane of a 2,304-byte entry and frame.

.. list-table:: Before and after
   :header-rows: 1

   * - Item
     - Before
     - After (7f089ef)
   * - ecc run (cut inside a row and on a row boundary)
     - fails on the RTL of 96ca4a6
     - passes
   * - registers run (queue, then engine disabled in a frame)
     - fails on the RTL of 96ca4a6
     - passes
   * - mutants, all modules
     - 23 of 30 (76.7%) after the rewrite, before the new tests
     - 26 of 30 (86.7%), one more proved equivalent
   * - mutants, control logic
     - 19 of 20 after the rewrite, before the new tests
     - 20 of 20
   * - coverage, lines and branches
     - not kept
     - 98.68% and 97.97% (2,924 of 2,963 and 1,204 of 1,229)
   * - bench runs
     - 12 pass in 5.3 s
     - 12 pass in 7.6 s, FIGURE lines unchanged

Four mutants survive, and none changes what the ports show:

- ``hold_count <= HOLD_LAST`` with 29 for 31 in the link error events
  (LINK_CORRECTED, LINK_UNCORRECTABLE). The toggles are then spaced 30 link
  cycles (38.4 ns) apart instead of 32, and the fabric still sees every level.
  The interface gives no spacing, and the ERROR bits read the same.
- Bit 63 of the state table's write data inverted. No field uses bit 63 of
  either word, so nothing reads it back.
- The read enable of one inbound staging macro stuck high. The macro reads
  every cycle, and the drain uses only the reads it asked for.
- The reset value of one queue's line slot set to 2. Every use of the slot
  follows a line read command, which loads it.

The check could not prove any of them equivalent within its time, so they
stand as survivors.

``make synth NUM_CORES=4`` on 7f089ef gives 142,075 cells (23,369 flops,
11.7% SLVT) and 21,820 um2, against 142,204 cells and 21,834 um2 for bbff387
at three threads. The design stays above the ceiling of 100,000 in the
sign-off limits. Timing of the changed scheduler and transmit logic was not
run. By count, the finishing test adds one AND-OR level to the poll's take
decision, beside the lock compare that was already there.
