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

The pipelined RTL through global routing
----------------------------------------

The RTL of commit 0781aa4 synthesized to 186,092 cells (27,372 um2 with the
macros) and placed with core setup at -10.6 ps (TNS -19.2 ps) at SS, worst in
``u_out_fill`` (``checked_start[3]`` to ``wr_data[92]``), with the cells
filling 66.9% of the free rows and 80.4% with their padding. The flow was that
of commit f3a318b and its two repairs below, run with ``make
build/qde/09_2_groute.odb NUM_CORES=8`` on branch work-final.

The tree stage's first start stopped on ``invalid command name "NULL"`` in its
second round of driver sizing. A guard for a leaf net without a driver did not
cure it, and the third start caught each failure and reported it by name
(FLW-0083), which showed the cause given below. Round 1
found 341 clock pins over 35 ps at SS and 6 leaves over 40 um, and upsized 9
drivers and split 9. Round 2 found 101 pins, upsized 3 and split 6, and round
3 left 41 pins over 35 ps with nothing more to change. Seven drivers could not
be split a second time, because the twin's name was taken by the first twin
(FLW-0083, ``$twin_net setSigType`` on a null net). After the tree stage's
repair, core setup was -1.0 ps at SS and hold +10.0 ps at FF.

``scripts/clock_tree.sh`` on the tree stage's database, with placement wires,
fails requirement 7 at SS in func and capture:

::

   clock     port          leaves  early(ps)   late(ps) skew(ps)    own(ps) insert(ps)  verdict
   core_clk  core_pll_clk   26195      330.6      360.3     29.7       93.7      360.3  FAIL
   link_clk  link_pll_clk    4558      321.2      388.4     67.2      104.8      388.4  FAIL

The core tree carries 26,195 sinks against 19,027 on the RTL of 11447be (332.0
ps there with the same leaf settings), and the link tree's latest leaves are
the read register of the sixteen flop rows (``u_out_stage.g_flop_rows.
flop_data``), which sits with the flop rows away from the link side. The
controllers' own registers come 93.7 and 104.8 ps after the PLL pins, against
about 70 ps on the earlier RTL, since the driver sizing split the PLL
repeaters. The insertion limit is therefore the first item for the next pass,
ahead of detailed routing: the placement of the flop rows and their read
register against the link tree, the repeaters' split, and the tree's depth
over the added sinks.

Global routing then repaired the design with no overflow, and its clock slew
check passed, so the tree stage's sizing cured the slow leaves of the outbound
change's run:

::

   Clock-pin slew at TT on 30966 pins: worst 45.8 ps, 0 over 60 ps, 0 over 54 ps

.. list-table:: Global routing, RTL of 0781aa4 against the third pass
   :header-rows: 1

   * - Figure
     - Third pass
     - RTL of 0781aa4
   * - Setup at SS, core / link / fab (ps)
     - +5.0 / +120.1 / +703.8
     - +24.0 / +73.7 / +687.4
   * - Hold at FF, core / link / fab (ps)
     - +4.8 / +10.3 / +10.0
     - +8.8 / +14.2 / +15.0
   * - Hold buffers, tree stage / global routing
     - 1,425 / 409
     - 121 / 1,355
   * - Clock-pin slew at TT, worst
     - 80.5 ps
     - 45.8 ps
   * - Overflow
     - 0
     - 0
   * - M2 and M3 usage
     - 57.2% and 60.5%
     - 67.1% and 67.4%
   * - Wire
     - 1,168,060 um (trial D)
     - 1,485,371 um

Core hold at FF stayed at +8.8 ps, under the 15 ps margin that the repair was
given. The endpoints left there were not examined. M2 and M3 now carry about a
tenth more of their tracks than in any routed pass, so detailed routing is
expected to take longer than the third pass's 64 minutes.

Not run
-------

Detailed routing, the ECO stage, the GDS, sign-off and the project's checks were
not run in this pass. The pipelined RTL was not routed because its trees miss
the insertion limit at the tree stage.
