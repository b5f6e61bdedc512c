Flow trials at global routing: clock leaves, scan order and margins
====================================================================

The third routed pass (``third_pass.rst``) missed sign-off on clock-pin slew at
TT and on hold at FF, and its ECO route left a short and spacing violations.
These trials change the clock tree stage and global routing so that those
misses are caught or removed before detailed routing, and take the ECO route
out of the flow. Each trial starts from the third pass's placed database
(``08_place.odb``, RTL of 11447be, main's synthesis) and runs the clock tree
and global routing stages only, with ``make build/qde/09_2_groute.odb``.
Detailed routing was not run.

Causes
------

Leaves of up to 60 flops within 50 um gave up to 111.7 ps of clock-pin slew at
TT on the extracted wires of the third pass, before its leaf splits. The tree
stage now builds leaves of at most 40 flops within 35 um, each driven by a
BUFx16f, and where a clock driver over 65 ps at SS has no larger size, it gives
it a twin for the far half of its sinks.

The hold misses at sign-off were all scan links from one register's ``QN`` to
the next one's ``SI``, across two leaves. The chains were stitched by location
before the tree. The clock tree stage now stitches them again leaf by leaf,
with the leaves below one buffer next to each other, keeping each domain's
chains, their pins and the rule that no chain ends on a synchronizer's first
stage. On the third pass's tree, ``scripts/check_floorplan.tcl`` passes every
chain item on the result (the placement items of that check are for the placed
database and were not judged there).

Global routing now loads TT beside SS and FF and checks every flop and memory
clock pin at TT on the routed estimate (``flow/clock_slew.tcl``). It lists the
worst pins and stops the stage above 54 ps, 10% under the 60 ps limit. On the
third pass's global routing it stops as it should (FLW-0082):

::

   Clock-pin slew at TT on 23522 pins: worst 80.5 ps, 328 over 60 ps, 624 over 54 ps
       80.5 ps  u_fetch.line_eof[52][3]$_SDFFCE_PN0P_/CLK                    clknet_leaf_170_core_clk
       79.0 ps  u_link_rx.wr_data[31]$_DFFE_PP_/CLK                          clknet_leaf_70_link_clk

The same code on the third pass's routed extraction (``09_4_routed.spef``)
reads 111.7 ps, 309 pins over 60 ps and 547 over 54 ps. Pin by pin, the
extraction is a median 0.92 times the estimate and 1.48 times at the 99th
percentile. The outlier is ``clknet_leaf_5_core_clk``, 62 flops in 7 by 15 um
at the west edge, which reads 39.4 ps on the estimate and 111.7 ps routed.
Why detailed routing made that net three times slower has not been traced, and
the check cannot see such a net.

Margins
-------

Global routing repaired setup with 5 ps of margin and hold with 10 ps. On the
third pass, core setup at SS fell by 22.3 ps and hold at FF by 25.6 ps at the
worst endpoint from the end of global routing to the routed extraction. Setup
now takes 25 ps. The first trials took 30 ps for hold too, and hold repair
found 23,975 endpoints under it and added buffers at about 160 a minute, so
both were stopped. Endpoint by endpoint, timed at FF on the third pass's
global routing and on its extraction, hold fell by a median 1.5 ps, 10.1 ps at
the 99th percentile and 21.6 ps at the 99.9th. Only 114 of 48,210 endpoints
fell by more than 15 ps: 50 of them below ``clknet_leaf_5_core_clk``, and 15
and 7 below ``clknet_leaf_68_core_clk`` and ``clknet_leaf_182_core_clk``, the
two leaves whose routed slew next most exceeded their estimate (75.0 ps against
43.9 ps and 75.1 ps against 46.9 ps). The large hold shifts therefore come from
slow routed leaves, which the leaf sizes address, and not from the data wires.
Hold now takes 15 ps.

Results
-------

Three trees were built. Trial A took leaves of 30 flops within 30 um (tree
stage of commit 9bbbfce), trial B leaves of 40 within 35 um (the same flow with
those two numbers changed, in a scratch copy of the worktree), and trial C is
commit 1cfb317, which adds the twin for a driver at the largest size to B. A
and B ran the tree stage with ``NUM_CORES=3`` side by side and global routing
with ``NUM_CORES=2``; C ran both with ``NUM_CORES=6``. Insertion and skew are
from ``scripts/clock_tree.sh`` on each tree stage's database, with wires
estimated from placement, in func mode (capture gives the same figures). The
third pass's column is its own tree stage's database measured the same way,
and its global routing as recorded, with the clock slew read by the check
above.

Trial A's core tree is one level deeper than the third pass's and misses the
insertion limit:

::

   core_clk  core_pll_clk   19027      306.4      354.0     47.5       72.5      354.0  FAIL

Trial B's core tree has the same depth as A's, six to seven buffers, but its
leaves take 22 ps off the latest flop and half the skew:

::

   core_clk  core_pll_clk   19027      305.5      332.0     26.6       72.5      332.0  ok
   link_clk  link_pll_clk    4282      272.5      321.6     49.1       74.3      321.6  ok

Both trials' leaves are full (median and 90th percentile at the cluster size),
so the leaves are balanced by count. With the chains stitched by leaf, the tree
stage's hold repair added 79 buffers in B and 207 in A, against 1,425 in the
third pass, and B's chains join 22,848 pairs within a leaf, 529 between
sibling leaves and 73 between other leaves.

At global routing the clock slew check stopped both A and B. No leaf net was
over the bar in either. In B the only pins over 54 ps were five fab_clk
synchronizer registers below ``clknet_4_13_0_fab_clk``, whose BUFx24 drove
seven sinks far apart (fab_clk's tree has no leaf clusters):

::

   Clock-pin slew at TT on 23522 pins: worst 58.0 ps, 0 over 60 ps, 5 over 54 ps
       58.0 ps  u_regs.u_toggle_sync.first_stage[3]$_DFF_P_/CLK              clknet_4_13_0_fab_clk

In A the controller's own registers on ``core_pll_far`` also passed the bar,
up to 60.9 ps. The tree stage of C split that fab_clk driver (4 of its 7 sinks
to a twin), after which no clock pin was over 65 ps at SS on placement wires.

In trial C no fab_clk pin passed 48 ps, but the controller's own registers on
``core_pll_far``, which the tree builder leaves alone, reached 61.4 ps, and the
check stopped the stage again:

::

   Clock-pin slew at TT on 23522 pins: worst 61.4 ps, 6 over 60 ps, 6 over 54 ps
       61.4 ps  u_occ_core.u_scan_en_sync.sync_out$_DFF_P_/CLK               core_pll_far
       52.0 ps  u_entry_fifo.read_binary[3]$_SDFF_PN0_/CLK                   clknet_leaf_104_link_clk

The same registers read 50.2 ps in B and 60.9 ps in A. Their repeaters are
built and placed the same way in all three trials, so the difference comes
from how global routing laid out that net. Commit 6cc0c52 makes both PLL
repeaters BUFx24. Core hold at FF ended at +9.5 ps in C, under its 15 ps
margin. Which endpoints the repair left there has not been looked at. C's trees
were not measured with ``scripts/clock_tree.sh``, since the threads were given
to trial D.

Trial D, commit 6cc0c52 with ``NUM_CORES=6``, passes global routing with the
check. No clock pin is over 54 ps at TT, the controller's registers have left
the list of the 20 slowest pins, and the worst pin is on a link_clk leaf:

::

   Clock-pin slew at TT on 23522 pins: worst 52.0 ps, 0 over 60 ps, 0 over 54 ps
       52.0 ps  u_entry_fifo.read_binary[3]$_SDFF_PN0_/CLK                   clknet_leaf_104_link_clk

   SS  core_clk  worst setup slack     24.5 ps, TNS        0.0 ps, worst hold slack    39.4 ps
   SS  link_clk  worst setup slack    132.5 ps, TNS        0.0 ps, worst hold slack    36.5 ps
   FF  core_clk  worst setup slack    206.0 ps, TNS        0.0 ps, worst hold slack    14.3 ps
   FF  link_clk  worst setup slack    505.7 ps, TNS        0.0 ps, worst hold slack    14.5 ps
   FF  fab_clk   worst setup slack    860.6 ps, TNS        0.0 ps, worst hold slack    15.0 ps

The BUFx24 repeaters load each PLL port's driving cell more, so every arrival
of the core tree moves about 7 ps later than in B: 339.4 ps of insertion on
``core_clk`` at SS on D's global routing database with placement wires, 26.6 ps
of skew (``scripts/clock_tree.sh``, func and capture alike). The third pass
read 340.0 ps the same way at its tree stage and 342.4 ps on its extracted
wires, so the margin to 350 ps stays small. On D's global routing database,
``scripts/check_floorplan.tcl`` passes every chain item (16 chains traced, one
domain each, every scan flop chained, chains in proportion). Four of its
placement items (controllers' and PLL pins' places) fail there, as they do on
the third pass's tree database, and were not judged, since they are written for
the placed database.

.. list-table:: Third pass and trials, tree stage and global routing
   :header-rows: 1
   :widths: 30 18 18 18 18 18

   * - Figure
     - Third pass
     - A (30, 30 um)
     - B (40, 35 um)
     - C (1cfb317)
     - D (6cc0c52)
   * - Core leaves, largest
     - 317, 60 flops
     - 638, 30 flops
     - 479, 40 flops
     - 479
     - 479
   * - core_clk insertion and skew at SS (ps)
     - 340.0, 50.1
     - 354.0, 47.5
     - 332.0, 26.6
     - not measured
     - 339.4, 26.6
   * - link_clk insertion and skew at SS (ps)
     - 318.4, 45.5
     - 325.2, 39.9
     - 321.6, 49.1
     - not measured
     - 327.7, 49.1
   * - core_clk and link_clk insertion at FF (ps)
     - 251.0, 228.8
     - 263.2, 232.4
     - 237.7, 233.7
     - not measured
     - 243.3, 238.1
   * - Hold buffers, tree stage and global routing
     - 1,425 and 409
     - 207 and 567
     - 79 and 1,282
     - 79 and 1,297
     - 79 and 1,263
   * - Global routing wire, overflow
     - 1,183,097 um, 0
     - 1,171,313 um, 0
     - 1,168,091 um, 0
     - 1,168,268 um, 0
     - 1,168,060 um, 0
   * - Setup at SS after repair, core / link / fab (ps)
     - +5.0 / +120.1 / +703.8
     - +18.7 / +119.3 / +710.3
     - +24.8 / +132.2 / +707.2
     - +24.5 / +131.5 / +707.2
     - +24.5 / +132.5 / +707.2
   * - Hold at FF after repair, core / link / fab (ps)
     - +4.8 / +10.3 / +10.0
     - +14.1 / +14.4 / +15.0
     - +14.3 / +15.0 / +15.0
     - +9.5 / +15.0 / +15.0
     - +14.3 / +14.5 / +15.0
   * - Clock-pin slew at TT: worst, pins over 60 and 54 ps
     - 80.5 ps, 328, 624
     - 60.9 ps, 6, 11
     - 58.0 ps, 0, 5
     - 61.4 ps, 6, 6
     - 52.0 ps, 0, 0
   * - Cells and utilization after global routing
     - 142,161, 58%
     - not kept
     - not kept
     - not kept
     - 141,584, 58%

The global routing stage deletes its database when it fails, so the cell
count and utilization of A, B and C were not measured. Trial D's tree figures
are from its global routing database, with wires estimated from placement.

Not run or not checked
----------------------

Detailed routing, the ECO stage, the final stage and sign-off were not run on
any trial, so none of these figures is a routed or signed-off result. Whether
the smaller leaves avoid the kind of detour that made
``clknet_leaf_5_core_clk`` three times slower than its estimate is open, and
the scan hold margin across sibling leaves after detailed routing has not been
measured. The split of a driver at the largest size balances nothing: its twin
is placed at the centre of its sinks, and the hold repair that follows absorbs
the skew it makes. The shift of setup was taken from the worst endpoint only,
not endpoint by endpoint as for hold. The router's incremental mode for adding
cells to a routed design was not written, since its memory on this design
could not be measured here.
