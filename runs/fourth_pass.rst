Fourth pass: the rate redesign at placement and the new tree at global routing
==============================================================================

The fourth pass was to take the rate redesign (144 outbound staging rows, the
inbound read-ahead, held status words) and the new clock tree and global
routing stages (``flow_trials.rst``) through detailed routing to sign-off. It
stopped twice before detailed routing, and each stop changed the design or the
flow. No database of this pass was routed, so nothing here is a routed or
signed-off figure. Every run used ``NUM_CORES=8``.

Setup at placement on the whole redesign
----------------------------------------

The RTL of commit 912819f synthesized to 183,608 cells (26,978 um2 with the
macros, against 21,904 um2 for the RTL of 313983e) and was placed in the frozen
outline, where the cells fill 65.6% of the free rows and 79.0% with their
padding. Core setup at SS then missed by 359.9 ps on 3,199 endpoints
(``report_checks -format end`` on ``08_place.odb`` with placement parasitics):

::

   u_fetch.row_usable          256 endpoints   -359.9 ps
   u_completion.pick_address    59 endpoints   -352.0 ps
   u_completion.held_address   944 endpoints   -314.9 ps
   u_fetch.stop_pending         64 endpoints   -311.4 ps
   u_sched.note_base_high       64 endpoints   -136.3 ps

The worst path ran from ``u_fetch.place_queue[0]`` through a 64-way lookup and
its fanout into ``u_fetch.row_usable[60][3]``, about 25 levels. The run was
stopped in the tree stage. The outbound change alone (RTL of fc3ba6c, 169,753
cells) placed at +7.6 ps, so the fetcher, scheduler and completion unit were
pipelined (merges d6ff41d and 0781aa4). Unit-level synthesis with ideal wires
gives the fetcher +394 ps, the scheduler +277 ps and the completion unit
+386 ps at SS. The unit figure did not predict the fetcher's placement miss
(+389 ps at the unit before the change), so only a placement of the whole
design shows whether the pipelining is enough.

Clock-pin slew at global routing
--------------------------------

The same flow then ran on the outbound change alone, from the placed database
above, on branch work-pass (commit 2d8185c and its descendants). The tree stage
passed its checks (core setup +5.5 ps at SS, hold +10.0 ps at FF, one driver
split), and global routing repaired setup to +25.8 ps and hold to +14.0 ps with
no overflow. Its new clock slew check then stopped the stage (FLW-0082):

::

   Clock-pin slew at TT on 28173 pins: worst 65.9 ps, 18 over 60 ps, 46 over 54 ps
       65.9 ps  u_link_tx.flight_row[7]$_SDFF_PP0_/CLK     clknet_leaf_105_link_clk

All 46 pins hung on one BUFx16f leaf whose 41 sinks spread 52 um along the
east edge, although the tree builder was given a 35 um diameter. Four attempts
to resize clock drivers inside global routing followed, and none served:

.. list-table:: Clock driver repair inside global routing
   :header-rows: 1

   * - Commit
     - Change
     - Result
   * - 672f9df
     - upsize, then split at the largest size, on the routed estimate
     - crash in legalization, signal 11 in ``GlobalRouter::addDirtyNet``, on a
       twin made before ``global_route -start_incremental``
   * - b6e4e49
     - the same with the edits inside the incremental route
     - EST-0104 (inconsistent parasitics state) in the next round
   * - e7d7b60
     - leaves over 40 um split in the tree stage (7 split), upsizing only at
       global routing
     - 17 pins over 50 ps, all on ``clknet_leaf_70_link_clk``, already a
       BUFx24 after one round; EST-0104 at the following timing repair
   * - 3a4e5c8
     - the swap made before the incremental route opens
     - the same EST-0104

Leaf ``clknet_leaf_70_link_clk`` (40 sinks over 34.6 um) read 36.9 ps at SS on
the tree stage's placement estimate and 65.9 ps at TT on the routed one, 1.8
times as much. The east link leaves are the slowest in the tree on both
estimates, and the routed one separates them further. Commit f3a318b
therefore takes the repair out of global routing and sizes the leaves in the
tree stage, where odb edits and the placement estimate have always worked:
every driver of a pin over 35 ps at SS is upsized, then split, and leaves over
40 um are split at once.

Not run
-------

Detailed routing, the ECO stage, the GDS, sign-off and the project's checks were
not run in this pass.
