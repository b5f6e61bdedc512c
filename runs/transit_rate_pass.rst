Transit and rate pass
=====================

The RTL of commit dd5e8df mends five faults against dbc1dbf: stale
descriptor rows after a Q_CFG or Q_BASE write, the inbound rate with eight
queues each way (sixteen descriptor tags), inbound transit with interrupts
(record slots in front of the completion unit), and outbound transit under the
workload's traffic (the hold on data returns, with a 512-byte pacing burst).
It was run in a clean clone of main at dd5e8df, from an empty build folder, as
``make build/qde/09_2_groute.odb NUM_CORES=8``. Both starts of global routing
stopped on the stage's own clock-pin slew check, so no routed database exists
for this RTL and nothing was signed off.

Synthesis and placement
-----------------------

Synthesis gives 193,329 cells (187,138 for dbc1dbf) and a chip area of
28,253 um2, of which 24,329 um2 are standard cells (23,606 for dbc1dbf). Placement repair added 1,223 buffers in 193 nets, and the slack at
placement (``reports/08_place_slack.txt``) reads::

   SS  core_clk  worst setup slack   -102.2 ps, TNS    -7150.9 ps, worst hold slack    38.1 ps
   SS  link_clk  worst setup slack     19.7 ps, TNS        0.0 ps, worst hold slack    13.0 ps
   SS  fab_clk   worst setup slack    709.6 ps, TNS        0.0 ps, worst hold slack    40.7 ps

against +2.8 ps core for dbc1dbf. The worst core paths end at the inbound
drain's ``held_strb`` and ``held_valid`` registers through a cone of about 16
cells, which starts at the synchronized core reset. The drain's RTL did not
change, so the cone comes from synthesis and placement, not from a new term.

Clock trees and global routing, first start
-------------------------------------------

The tree stage's repair rounds stopped after the third, which still split
three drivers and left 12 clock pins over 35 ps at SS. After its repairs core
setup read -24.1 ps (+5.0 ps for dbc1dbf). Global routing split 553 nets with
607 driver copies, and setup repair took core from -118.3 ps to -7.0 ps at
SS, with hold at FF +13.9 ps. The two worst core paths were::

   u_out_stage.commit_binary[4] -> u_host.rsp_skid_data[33]        -7.0 ps
   u_in_drain.slot_head[1]      -> u_in_drain.placed_data[104]     -6.4 ps

The first passes through the hold's pointer arithmetic into the host port's
return ready and the 256-bit enable of its skid register. The stage then
stopped (``FLW-0082``)::

   Clock-pin slew at TT on 31826 pins: worst 82.7 ps, 24 over 60 ps, 25 over 54 ps
       82.7 ps  u_in_drain.slot_data[3][167]$_DFFE_PP_/CLK    clknet_leaf_411_core_clk
       67.5 ps  u_completion.in_desc[1][30]$_DFFE_PP_/CLK     clknet_leaf_292_core_clk

Leaf 411 drives 41 of the drain's slot registers from a BUFx24 and read
33.1 ps at SS in the tree stage, under the 35 ps at which a driver at the
largest size gets a twin. Leaf 292's buffer input read 37.4 ps there.

Second start
------------

The tree stage was run again with pins held to 30 ps and up to six rounds
(commit ad2b174). Five rounds ran and the last changed nothing, with 13 pins
still over 30 ps. Core setup after the tree read -30.3 ps. Global routing then
read::

   SS  core_clk  worst setup slack    -61.0 ps, TNS    -2608.5 ps, worst hold slack    32.8 ps
   SS  link_clk  worst setup slack     19.4 ps, TNS        0.0 ps, worst hold slack    40.2 ps
   FF  core_clk  worst setup slack    244.0 ps, TNS        0.0 ps, worst hold slack     7.0 ps
   Clock-pin slew at TT on 31826 pins: worst 61.3 ps, 8 over 60 ps, 11 over 54 ps

and stopped on the same check, now on ``clknet_leaf_298_core_clk``, again among
the drain's slot registers. The worst core path runs from
``u_in_drain.slot_head[0]`` to ``u_in_drain.placed_data[152]``, with its launch
leaf at 350.2 ps and its capture leaf at 298.2 ps, and with 166.6 ps and 123.1
ps on two gates that drive long wires. M2 and M3 were 70.54% and 72.15% used
with no overflow (67.74% and 68.12% for dbc1dbf), over 1,630,390 um of wire.
The tree setting is back at 35 ps and three rounds (commit d314877), since it
cost 54 ps of setup for 14 fewer slow pins.

.. list-table:: Global routing
   :header-rows: 1

   * - Figure
     - dbc1dbf, repair pass
     - dd5e8df, first start
     - dd5e8df, second start
   * - Core setup at SS after the tree
     - +5.0 ps
     - -24.1 ps
     - -30.3 ps
   * - Core setup at SS, global routing
     - +16.3 ps
     - -7.0 ps
     - -61.0 ps
   * - Hold at FF, core
     - +12.2 ps
     - +13.9 ps
     - +7.0 ps
   * - Clock pins over 54 ps at TT, worst
     - none, 46.5 ps
     - 25, 82.7 ps
     - 11, 61.3 ps

Diagnosis
---------

Every miss of both starts lies in the inbound drain's slot registers, 1,024
flip-flops that the placer spread over 41 x 132 um, against 39 x 103 um for
dbc1dbf (from ``09_1_cts.odb`` of each pass). Their tile density is 0.55
against 0.63 for the core, so they are spread rather than crowded: their clock
leaves and the drain's slot select drive long wires. What made placement
spread them further was not traced. The design grew by 6,191 cells, and the
core's mean density rose from 0.61 to 0.63.

Placement of main's RTL
-----------------------

The RTL of commit fbb12c4, which adds the registered hold and the completion
unit's record rewritten for Icarus, was synthesized and placed in the same
clone with ``make place NUM_CORES=8``. Synthesis gives 193,585 cells, and
placement added 1,241 buffers in 206 nets::

   SS  core_clk  worst setup slack    -18.6 ps, TNS     -252.2 ps, worst hold slack    24.2 ps
   SS  link_clk  worst setup slack    112.6 ps, TNS        0.0 ps, worst hold slack    13.2 ps
   SS  fab_clk   worst setup slack    737.5 ps, TNS        0.0 ps, worst hold slack    40.9 ps

The worst core path again runs from the synchronized core reset into the
inbound drain (``u_in_drain.read_ptr[6]``). Placement put the drain's slot
registers in 39 x 110 um this time, against 41 x 132 um for dd5e8df. The tree
stage and global routing were not run on it.

What followed
-------------

Commit 9a21bfb registers the return hold one cycle ahead from the staging's
next pointers, so that the hold's arithmetic leaves the first start's worst
path. It matched the combinational hold in every cycle of every bench run, and
a synthesis of the staging, tag tracker and host port alone took the path into
``u_host.rsp_skid_data`` from 17 cells and 795 ps to 7 cells and 471 ps. It has
not been routed. The spread of the drain's slot registers changes from one
placement to the next, so keeping them together, for example in a placement
region, would take that chance out of the next start. That is not built.

Routed pass of main's RTL
-------------------------

The RTL of fbb12c4, which main still carries, was run again from an empty
build folder in main's checkout, with the flow of 7ef9f69, as ``make
build/qde/09_2_groute.odb NUM_CORES=8`` and then ``make gds NUM_CORES=8``.
Synthesis and placement repeated the earlier placement exactly (193,585
cells, core setup -18.6 ps at placement). Flow commit 7ef9f69 adds to global
routing up to three rounds that read every clock pin at TT on the routed
estimate and give the driver of each pin over 50 ps the next size or a twin,
so that a leaf whose routed wire comes out far above its estimate is mended
before the timing repair instead of stopping the stage.

The tree stage read core setup -119.8 ps before its repair and -11.0 ps
after, with hold at FF +10.2 ps. Global routing ended with no overflow (M2 at
70.63%, M3 at 72.00%, 1,632,847 um of wire) and split 570 nets with 618
driver copies. Its clock round found no pin over 50 ps and changed nothing::

   Routed clock round 1: 0 clock pins over 50.0 ps at TT, 0 drivers upsized, 0 split
   Clock-pin slew at TT on 31827 pins: worst 46.0 ps, 0 over 60 ps, 0 over 54 ps

Setup repair took core from -123.1 ps to its 25 ps margin, and the two hold
rounds (1,054 and 49 buffers) left it at::

   SS  core_clk  worst setup slack    -17.5 ps, TNS      -61.2 ps, worst hold slack    35.2 ps
   SS  link_clk  worst setup slack     76.9 ps, TNS        0.0 ps, worst hold slack    40.6 ps
   FF  core_clk  worst setup slack    252.5 ps, TNS        0.0 ps, worst hold slack    15.0 ps

The three worst core paths lie in the inbound drain, from ``slot_head`` and
``meta_head`` to ``placed_data`` and ``slot_head``, with the launch leaf 40 to
58 ps later than the capture leaf. Two pins were over the slew limit at FF
(``input652/A`` at 326.7 ps and ``hold25497/Y`` at 325.5 ps, against 320 ps).
Detailed routing was started on this database.

Detailed routing, ECO and final
-------------------------------

Detailed routing ended with no violation after six iterations (58,331,
7,360, 5,600, 111, 1 and 0, the last on guide tiles), in 1 h 43 min at 8 threads with a peak of
47.8 GB, 14 GB of it in swap. The extracted wires read core setup -60.0 ps
at SS (TNS -420.2 ps) and hold +4.5 ps at FF.

The ECO stage's first start stopped on its own guard::

   [ERROR FLW-0053] the ECO changed hold25497 from HB4xp67_ASAP7_75t_R to BUFx4_ASAP7_75t_SL, which is not a flavour swap

The delay cells' masters are barred in that stage, so the resizer's threshold
swap offered a plain buffer of the same size, whose pins differ, in place of
one of them. The delay cells are now kept out of the setup swap (commit
62a2edf). The second start met setup, but left two pins over their slew limit
at FF: ``hold25497/Y`` and ``input652/A``, on one 72 um net from a delay cell
that the hold repair of global routing had put at the port, 401.9 ps and 405.8
ps against 320 ps. One flavour step (R to L) did not bring them under the
limit, so the slew loop, which kept a step only when the count of pins fell,
gave it back. The loop now tries each faster flavour in turn (commit 62a2edf),
and the third start swapped 38 cells for setup and 3 for slew::

   Slew round 1: 4 pins over their limit
   Slew round 2: 0 pins over their limit
   SS  core_clk  worst setup slack      3.7 ps, TNS        0.0 ps, worst hold slack    30.8 ps
   SS  link_clk  worst setup slack    114.6 ps, TNS        0.0 ps, worst hold slack    31.9 ps
   FF  core_clk  worst setup slack    235.1 ps, TNS        0.0 ps, worst hold slack     4.5 ps

The delay cell reads 286.9 ps at SL, and the hold slack of the path through it
is 108.6 ps at FF. Hold repair at global routing runs after the stage's slew
repair, so its delay cells get no slew repair there. The groute report
already showed these two pins at 326.7 and 325.5 ps. That order is unchanged.

.. list-table:: Global routing to the ECO
   :header-rows: 1

   * - Figure
     - Repair pass, second route (dbc1dbf)
     - This pass (fbb12c4)
   * - Core setup at SS, global routing
     - +3.5 ps
     - -17.5 ps
   * - Core setup at SS, routed and extracted
     - +3.4 ps
     - -60.0 ps
   * - Core setup at SS after the ECO
     - +3.4 ps (no swap)
     - +3.7 ps (41 swaps)
   * - Hold at FF after the ECO
     - +5.7 ps
     - +4.5 ps
   * - Clock pins at TT, global routing
     - worst 48.1 ps
     - worst 46.0 ps
   * - Detailed routing
     - 0 after 5 iterations, 1 h 44 min
     - 0 after 6 iterations, 1 h 43 min

Sign-off
--------

``make signoff NUM_CORES=8 SIGNOFF_CORES=12`` ran in the same checkout at
commit 62a2edf, so every stage was kept, and ``make views NUM_CORES=3`` ran
beside it. It started at 09:40 and gave its verdict after 1 hour 48 minutes::

   PASS  electrical   15 of 15 items passed, 2021 s
   PASS  slack        49 of 49 items passed, 2028 s
   PASS  clocks       21 of 21 items passed, 5489 s
   PASS  routing      6 of 6 items passed, 6468 s
   OPEN  goals        6 of 7 items passed, 0 s
   SIGNOFF OPEN qde (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one open goal is the outbound rate (95.33%), with its pending row. The
inbound rate (100%) and the outbound transit (15.23 ns), open at the repair
pass's sign-off, now pass. ``runs/signoff.csv`` is this run's, and the worst
paths are in ``transit_rate_pass_worst_paths.txt``.

The timing checks read::

   func     SS setup worst slack      3.7 ps
   func     FF hold  worst slack      4.5 ps
   shift    SS setup worst slack     40.7 ps
   shift    FF hold  worst slack      4.5 ps
   capture  SS setup worst slack      3.7 ps
   capture  FF hold  worst slack      4.5 ps

The worst signal slew is 316.3 ps at SS on ``input653/A`` and 250.3 ps at FF,
against 320 ps, and the worst clock pin at TT is 55.5 ps on
``u_in_stage.meta[81][7]`` against 60 ps. IR drop is 2.51% (17.6 mV). The
mutant check kept its five earlier survivors (14, 21, 22, 30 and 109), and the
rtl check left 712 of 98,239 compare points to random simulation. The seven
project checks beside it passed::

   PASS  floorplan: Floorplan check: 51 passed, 0 failed
   PASS  slvt: VT PASS (SLVT 7.36% of 189847 cells, limit 28%)
   PASS  clock_tree: CLOCK TREE PASS
   0 of 7 project checks failed

The clock trees read core 336.9 ps of insertion and 43.5 ps of skew, and link
317.7 and 42.4 ps, at SS on the extracted wires. ``make views`` passed all
eight of its checks (``0 of 8 view checks failed``).
