Load split on the routed database (trial)
=========================================

The slew margin pass's sign-off left 15 pins of net17860 over the 320 ps slew
limit at FF (``runs/slew_margin_pass.rst``). That net's routed slew is 2.57
times its placement estimate, so a third attempt has to work from the routed
wires and not from a margin on the estimate. This trial gave the net a second
driver on the pass's routed database and routed the changed nets again. It
was written as a flow stage between detailed routing and the ECO (commit
32b2928) and taken out again (commit 21705fd), because no incremental route
of it finished. The script as run is ``runs/split_trial.tcl``; it is not part
of the flow.

The split
---------

On the pass's routed database (``09_3_route.odb`` of the run at c4da332), the
extraction loaded at SS and FF found 16 pins over their slew limit, all on
net17860, worst slack -15.7 ps (before the ECO's flavour swap of its driver).
The trial cut the net's 84 loads at the median along the longer side of their
box and moved the 42 farther from the driver to ``split_place17861``, a second
BUFx10_ASAP7_75t_L on the driver's input net, on the free sites nearest their
centre, at (24.138, 71.010) um. ``check_placement`` passed, and incremental
global routing made the guides of the three changed nets. The changed nets
lost their wires, and the detailed router was then run on the whole design.

The routes
----------

The detailed router of this OpenROAD build (26Q2) routes incrementally when any
net already has wires: by its source, its first three iterations leave such
nets alone and route the rest. Each run below was stopped by hand in the first
iteration. Memory is the router's resident size.

.. list-table:: Incremental detailed routes of the split
   :header-rows: 1

   * - Run
     - Threads
     - What the router was given
     - Track assignment
     - First iteration when stopped
   * - 1
     - 4
     - every net with its wires and guides, ``MALLOC_ARENA_MAX=2``
     - 957,396 vertical and 702,395 horizontal wires
     - 10.5 GB at its start, 19.4 GB 5.5 minutes later, short of 10%
   * - 2
     - 8
     - as run 1, through ``make signoff`` in a clean clone of 32b2928
     - as run 1
     - 10% at 11 min 43 s with 30.7 GB; 41.3 GB at about 16 minutes
   * - 3
     - 8
     - as run 1, with the guides of the 183,879 other routed nets cleared
     - 125 vertical and 86 horizontal wires
     - 10% at about 7 minutes; 29.4 GB at about 8 minutes
   * - 4
     - 8
     - as run 3, with the allocator's mmap and trim thresholds fixed at 128 KiB
     - as run 3
     - 6.8 GB at its start, 21.5 GB 7 minutes later, short of 10%
   * - 5
     - 6
     - as run 3, with jemalloc preloaded
     - not reached
     - the program stopped on signal 11 before routing
   * - 6
     - 8
     - as run 3, with the other nets' wires marked FIXED during the route
     - as run 3
     - 10% at 3 min 05 s with 25.1 GB, 20% at about 7 minutes with 44 GB; at
       about 9 minutes 48 GB resident and swap rising by 1.5 GB a minute

For comparison, the pass's full detailed route at 8 threads reached 10% of its
first iteration at 4 min 18 s with 16.1 GB, 20% at 7 min 24 s with 28.3 GB
and 30% at 11 min 37 s with 35.1 GB, and peaked at 47.8 GB over 2 h 56 min.

In every form the first iteration visits every region of the die, and the
router's memory grew by about 2 GB a minute at 8 threads whether or not it had
a net to route there. Run 4 shows the same growth with the allocator made to
return large blocks, which points to memory that the router holds and not to
memory that the allocator keeps; this is reasoning from the figures, and the
router was not profiled. At 20% of its first iteration run 6 held as much as
the whole full route's peak, so none of these routes could finish in the
machine's 47 GB and 24 GB of swap. The earlier ECO route, which held every
other net as special wiring, fitted in memory but left a short and spacing
violations (``runs/second_pass.rst``), so it was not tried again.

What it leaves
--------------

The third attempt on the slew miss at FF did not reach a routed database, so
the miss stays listed with two completed attempts and this one stopped
(``signoff/pending``). Two routes remain:

- split the nets of most loads before detailed routing, at placement or
  global routing, by their load count and box rather than by the estimate, and
  run a whole routed pass (about 6 hours with sign-off);
- route a changed database with a router whose incremental mode does not visit
  the whole die.

Not done: the split database was not extracted after a route, not timed and
not signed off, and no project check ran on it.
