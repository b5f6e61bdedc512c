Inbound transit under load and the inbound rate
===============================================

These runs are ``tb/run.sh`` with one build of the bench per RTL, on the RTL
of 877bfc5 and on the RTL of ae06e42, which adds the record queue of ef81ac8
and sixteen descriptor tags. A seed other than 1 was run as the built bench
with ``+seed=N``. Netlists, coverage, mutants, synthesis and timing were not
run.

Inbound transit
---------------

With an interrupt requested by every entry, the transit run's workload part
gave 17.25, 16.65 and 17.17 ns inbound at seeds 2, 7 and 8 on 877bfc5. The
drain hands over an entry's record with the entry's last write beat and holds
that beat while its record slot is taken. The completion unit took inbound
records into an intake of four, which stays full while their status words
wait behind data beats, outbound status words and messages for the write
channel. The drain then stopped at the entry's end, and every row behind it
waited in the inbound staging. Without interrupts the same traffic stayed
within the limit, because the messages and their requests are the work that
fills the intake.

Four record slots now sit in front of the intake as a shift register, so the
head is a flop output and the intake keeps its four-slot read muxes and its
ready flag from a flop. The record is taken as soon as the drain offers it.
The queue alone gave 14.57 ns at seeds 2, 7 and 8 but 16.45 ns at seed 1,
where 877bfc5 gives 14.57 ns. With sixteen tags as well every seed from 1 to
8 gives 14.57 ns. A monitor in a copy of ef81ac8 (not committed) shows the
drain with no placed row but a committed row waiting for four cycles before
the late beat left, which points at a late entry take at the frame's start::

   DBG DRAIN 41890.50 empty rows_ready 1
   DBG DRAIN 41893.50 empty rows_ready 0
   DBG TRANSIT 41896.50 addr 00007f00000c2800 transit 16.45

Why the take was late, and why sixteen tags remove the case, was not
traced.

The transit run's workload part now runs 200 entries a queue on rings of 256
entries, as long as the reported traffic, and fails when inbound transit in it
is above 16 ns. On 877bfc5 the new part fails at seed 1::

   [59329.50 ns] transit: workload traffic: outbound transit 24.27 ns, inbound transit 17.45 ns
   [59329.50 ns] ERROR: inbound transit 17.45 ns under the workload's traffic, above 16 ns
   BENCH FAIL

Outbound transit in the longer part is 24.43 ns at seed 1 on ae06e42 (24.27
ns on 877bfc5), against 22.75 ns in the old part of 48 entries. That miss is
the outbound read timing and is left as it was.

Inbound rate
------------

The workload's inbound shortfall came from descriptor tag bursts
(``inbound_tag_bursts.rst``). The eight queues of each direction read their
lines about 10 ns apart and hold each tag about 170 ns, so both directions
peak at eight together. The interface now gives line reads tags 32 to 47.
Every tag is shared by both directions, so outbound loses nothing when
inbound is idle, and the scheduler bench's sustained-rate case, which the tag
reserve failed, passes with outbound at 1.32 and inbound at 1.70 entries per
10.24 ns. About 300 flops are added in the tag tracker and the fetcher's
table, and about 400 in the record queue.

A trial with 14 tags (a copy of ae06e42 with ``DESC_TAGS`` changed, not
committed) also gave 100.00% inbound at seeds 1 to 8, but 95.10% outbound at
the lowest seed, below the 95.58% of 877bfc5, and 94.11% outbound and 91.10%
inbound in queues18, so 16 tags were kept.

Results
-------

.. list-table:: Before and after, seed 1 unless stated
   :header-rows: 1

   * - Run
     - Figure
     - 877bfc5
     - ae06e42
   * - workload, seeds 1 to 8
     - inbound rate, lowest
     - 98.05% (seed 8; 99.74% and 99.20% at seeds 4 and 6)
     - 100.00% at every seed
   * - workload, seeds 1 to 8
     - outbound rate, lowest (highest)
     - 95.58% (96.74%)
     - 95.71% (96.38%)
   * - workload_first_beat, seeds 1 to 8
     - inbound rate, lowest
     - 98.08%
     - 100.00% at every seed
   * - workload_first_beat, seeds 1 to 8
     - outbound rate, lowest (mean)
     - 95.26% (95.68%)
     - 94.46% (95.45%)
   * - transit, old part of 48 entries, seeds 2, 7, 8
     - inbound transit
     - 17.25, 16.65, 17.17 ns
     - not run (part replaced)
   * - transit, new part of 200 entries
     - inbound transit
     - 17.45 ns, BENCH FAIL
     - 14.57 ns at seeds 1 to 8, BENCH PASS
   * - transit
     - inbound figure (sweep and part)
     - 15.49 ns
     - 15.49 ns
   * - queues9_12
     - inbound rate, 9 and 12 queues
     - 97.57%, 95.84%
     - 100.00%, 98.78%
   * - queues18
     - outbound and inbound rate
     - 87.78%, 91.04%
     - 95.62%, 89.60%
   * - offset31
     - outbound and inbound rate
     - 97.73%, 100.00%
     - 98.30%, 100.00%
   * - aligned
     - outbound rate
     - 99.90%
     - 99.90%
   * - size325
     - outbound rate
     - 91.55%
     - 91.55%

On ae06e42 the runs transit, workload, ecc, collide, random, registers,
reset_core, reset_link, reset_fab, aligned, offset31, small, size325,
queues9_12, queues18 and workload_first_beat pass, and so do the unit benches
of the completion unit, the tag tracker, the scheduler and the drain.

What is open
------------

The queues18 run loses 1.4 points of inbound rate and gains 7.8 of outbound.
Its inbound side was not traced. With the latency counted to the first beat,
the workload's outbound rate falls by 0.8 points at its lowest seed and 0.2
on average, although the workload itself gains at its lowest seed. More line
reads in flight take more turns of the fabric model's one return port, which
is the likely cause, but this was not traced. The late take behind the
16.45 ns of the record queue alone at seed 1 was not explained, so a cause
that the sixteen tags hide may be left. The added flops have not been through synthesis or timing, and the
integration notes still give the figures of the last layout. The pending
list loses its inbound rate row, and its outbound transit row gives the
figure of the longer part.
