Bench rates and transit
=======================

These runs are all twelve runs of ``tb/run.sh`` (seed 1) on the RTL of commit
4bfa412 and of commit bbff387, built by a copy of the script that differs
only in building with three threads instead of four. Every run passes at
both commits. The unit benches of the touched modules pass on the
later RTL: inbound drain (take delays 1, 2, 3, 5 and 6 over four seeds),
link receiver, staging, outbound fill, completion and tag tracker.

Inbound transit was 1.8 ns over its limit. A received row was committed one
link cycle after its write, and the drain waited one more core cycle for the
decoded commit pointer. The row is now committed at the edge that writes it,
and both staging readers compare the synchronized pointer in Gray code with
Gray copies of their own rows. This takes 2.3 ns from inbound transit and
1.3 ns from outbound transit, and shortens the outbound staging loop by one
link cycle.

Inbound rate was held by the entry takes. The drain asked for a frame's
entry only when the frame's first row reached its four-row window, and its
scanner then advanced one row per cycle, no faster than the placement, so
every 256-byte frame lost about four core cycles. The drain now reads each
row's side data up to sixteen rows ahead and scans two rows per cycle through
a frame's middle, so the take is answered before the placement reaches the
row.

What remains is outside the drain. A trace of the drain's state over the
workload's 4 us window on the later RTL gives:

::

   placing rows                       2247 core cycles  56%
   waiting for an entry                915 core cycles  23%
     of which nine descriptor line waits of 96 to 100 cycles
   held by the write channel           838 core cycles  21%
     status and message beats 482, second step of an entry's last beat 330

The line waits come from the single prefetch line per queue. The next line is
read only after the last entry of a line is taken, and with eight queues the
queue's next frame arrives about 80 ns later, well inside the 170 ns round
trip. The write channel carries nearly every status word alone, because the
two entries of a half line complete eight frames apart.

.. list-table:: FIGURE lines of tb/run.sh
   :header-rows: 1

   * - Figure
     - 4bfa412
     - bbff387
   * - outbound_rate_pct
     - 88.99
     - 89.70
   * - inbound_rate_pct
     - 66.82
     - 71.90
   * - read_latency_ns
     - 159.00
     - 159.00
   * - aligned_outbound_rate_pct
     - 90.08
     - 90.59
   * - offset31_outbound_rate_pct
     - 89.25
     - 89.70
   * - offset31_inbound_rate_pct
     - 73.09
     - 76.61
   * - outbound_transit_ns
     - 13.35
     - 12.07
   * - inbound_transit_ns
     - 17.81
     - 15.49

The inbound drain also closed an entry with a write beat that had no byte
enabled when an abort beat cut an entry whose placed bytes ended at a 32-byte
boundary. The drain unit bench's random test shows one such close with seed
7. That beat is now silent and never reaches the fabric.

``make synth`` (three threads) gives 139,392 cells and 21,479 um2 for
4bfa412, and 142,204 cells (23,355 flops, 10.5% SLVT) and 21,834 um2 for the
later RTL. The cell counts below are single-unit mappings (Yosys, ``synth
-flatten``, ``dfflibmap`` and ``abc`` against the RVT slow libraries, macros
as black boxes). Placement and timing of the later RTL were not run, so the
depth of its new logic is a count by hand: about 15 gate levels on the
scanner's pair decision and about 11 on the side data read issue.

.. list-table:: Cells of the changed units
   :header-rows: 1

   * - Unit
     - 4bfa412
     - bbff387
   * - ``qde_in_drain``
     - 18,347
     - 20,655
   * - ``qde_staging``
     - 11,534
     - 11,517
   * - ``qde_link_rx``
     - 2,668
     - 2,663
   * - ``qde_link_tx``
     - 6,434
     - 6,535
   * - ``qde_host_port``
     - 9,138
     - 9,005
