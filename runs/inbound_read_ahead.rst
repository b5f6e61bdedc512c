Inbound read-ahead of descriptor lines
======================================

These runs are ``tb/run.sh`` (seed 1) on the RTL of commit bbff387 and of
commit 2990e28, and ``tests/unit/run.sh`` on the later RTL. Every run passes
at both commits. The top-level runs were workload, collide, random, small,
ecc, reset_core, reset_link, registers, transit, aligned and offset31.
reset_fab and the netlist benches were not run on the later RTL.

The inbound drain waited for entries because a queue kept one descriptor line
and read the next only after the last entry of its line had been taken. With
eight queues in turn the queue's next frame arrived about 80 ns later, well
inside the 170 ns round trip of a line read, so the drain waited about 100
core cycles at every line crossing.

The prefetch rows of a queue now form a ring that follows the fetch cursor.
An inbound take that leaves two usable entries, or one, reads the line of the
first missing entry, and so does a poll of an inbound queue that holds two
entries or fewer with more posted. Each returned entry is written only into a
row whose previous entry has been taken, below the read's snapshot, and the
rows become usable at the read's last beat. Entries left out are read again.
A failed read stops its queue only when the fetch cursor reaches the read's
first entry.

A trace of the drain's state over the workload's 4 us rate window, from a
copy of the RTL with print statements added (not committed), gives:

::

   RTL        placing rows   waiting for an entry       held by the write channel
   bbff387    2247 (56%)      915 (23%), 42 waits       838 (21%)
   2990e28    2898 (72%)        0                      1102 (28%)

.. list-table:: FIGURE lines of tb/run.sh
   :header-rows: 1

   * - Figure
     - bbff387
     - 2990e28
   * - outbound_rate_pct
     - 89.70
     - 89.54
   * - inbound_rate_pct
     - 71.90
     - 92.74
   * - read_latency_ns
     - 159.00
     - 159.00
   * - aligned_outbound_rate_pct
     - 90.59
     - 90.56
   * - offset31_outbound_rate_pct
     - 89.70
     - 88.90
   * - offset31_inbound_rate_pct
     - 76.61
     - 94.21
   * - outbound_transit_ns
     - 12.07
     - 12.07
   * - inbound_transit_ns
     - 15.49
     - 15.49

The workload makes 1,600 reads at both commits, so no line is read twice. The
offset31 run makes 1,669 reads against 1,600, and its outbound rate drops 0.8
points, which matches the read-channel cost of second reads that the
specification lists under Cases below full rate. No run has nine or more
inbound queues in turn, so that case is not measured.

The scheduler bench (four seeds) takes 512 entries from eight queues in turn
every 10 cycles with lines back after 170 cycles, and none waits for a line.
With the read-ahead switched off in a copy of the scheduler the same case
reports 120 slow takes and fails. The bench also covers a line read twice,
a doorbell and a register write during a read-ahead, a failed read-ahead and
a base write to an enabled inbound queue. ``make model`` passes with the
refill model, and its four broken variants fail with their own errors.

``signoff run signoff/qde.toml --only design,bench,coverage`` passes on the
later RTL, with all twelve bench runs. The nine top-level runs of the task
also pass with seeds 2 and 3 (workload inbound 92.61% and 92.77%), and
random, collide, small, ecc, reset_core and reset_link with seeds 4 to 11.

A generic mapping of single units (Yosys ``synth -flatten``, no Liberty,
macros as black boxes) gives the size of the change:

.. list-table:: Generic cells of the changed units
   :header-rows: 1

   * - Unit
     - Cells, bbff387
     - Cells, 2990e28
     - Flops, bbff387
     - Flops, 2990e28
   * - ``qde_desc_fetch``
     - 14,758
     - 16,798
     - 3,047
     - 3,424
   * - ``qde_scheduler``
     - 10,554
     - 12,556
     - 1,362
     - 1,519

Not checked: ``make synth`` and timing of the changed fetcher and scheduler,
the mutants, the netlist benches, and a run with more than eight inbound
queues in turn.
