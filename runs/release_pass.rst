Release pass: the pipelined RTL routed and signed off
=====================================================

This pass takes the RTL of commit 0781aa4 (186,092 cells at synthesis) from an
empty build folder to the GDS and judges it with ``make signoff``. The fourth
pass (``fourth_pass.rst``) had stopped this RTL at the tree stage, whose trees
missed the 350 ps insertion limit of requirement 7.

How the run was made
--------------------

A clean clone of main at 41a3d7c with an empty build folder ran ``make place
NUM_CORES=8``. Synthesis gave the same netlist, byte for byte, as the fourth
pass, and placement the same database. The clone was then moved to 75f0760 and
``make signoff NUM_CORES=8 SIGNOFF_CORES=12`` started; global routing's clock
slew check stopped it (below). The clone was moved to e086121 and ``make
signoff NUM_CORES=8 SIGNOFF_CORES=12`` run again. Every stage records its
inputs by content, and synthesis, floorplan and placement have the same inputs
at all three commits, so the second ``make signoff`` reran the flow from the
tree stage.

Clock trees
-----------

On the fourth pass's tree, the latest core and link leaves traced to three
causes:

::

   core_pll_repeater_near/Y        30.8  slew 18.3   BUFx24, drives far repeater and its twin 117 um off
   core_pll_repeater_far/A         49.5  slew 63.8
   u_occ_core.u_pll_gate.u_cell/CLK 93.7 slew 44.7
   ...
   clkbuf_4_3__f_link_clk/Y       297.5  slew 22.3   BUFx24, fanout 11
   clkbuf_leaf_68_link_clk/A      339.4  slew 136.1  51 um from its parent
   u_out_stage.g_flop_rows.flop_data[131]/CLK  388.4

- The driver sizing had split the far PLL repeater, and its twin, at the
  centre of the controller's flops beside the clock gate, hung on the near
  repeater's net 117 um from it. The PLL repeaters are now left out of the
  sizing.
- Memory clock buffers hung on the parent of the nearest leaf, and one east
  link leaf on its tree parent, up to 60 um from the driver, with 96 to 183 ps
  of input slew. Each memory clock buffer now hangs on the leaves' parent net
  whose driver is nearest, and leaf buffer inputs are held to 35 ps at SS like
  the clock pins.
- The root buffer below each controller's OR2x6 added 23 ps to every leaf. The
  OR, which sits beside it, now drives the first tree level.

Each change was judged on the fourth pass's placed database with the tree
stage alone and ``scripts/clock_tree.sh`` (placement wires, SS, func). Giving
the tree builder BUFx24 among its level buffers made the core tree 17.6 ps later and
was not taken; leaving out ``-balance_levels`` changed nothing.

.. list-table:: Tree insertion and skew at SS, placement wires, RTL of 0781aa4
   :header-rows: 1

   * - Tree stage
     - core insertion / skew (ps)
     - link insertion / skew (ps)
   * - fourth pass (f3a318b)
     - 360.3 / 29.7
     - 388.4 / 67.2
   * - PLL repeaters not split
     - 345.8 / 28.4
     - 378.5 / 74.7
   * - and no root buffer, memory buffers on the nearest parent
     - 333.9 / 28.4
     - 336.5 / 46.3
   * - and leaf inputs held to 35 ps (f3cd77c)
     - 327.3 / 24.7
     - 324.9 / 34.6
   * - and drivers over 28 ps upsized (e086121, this pass)
     - 329.8 / 27.0
     - 327.4 / 37.2

The first ``make signoff`` (75f0760) stopped at the end of global routing:

::

   Clock-pin slew at TT on 30966 pins: worst 54.4 ps, 0 over 60 ps, 5 over 54 ps
       54.4 ps  u_out_fill.carry_data[37]$_DFFE_PP_/CLK           clknet_leaf_530_core_clk
   [ERROR FLW-0082] 5 clock pins over 54.0 ps of slew at TT

That leaf is compact (40 flops within 13.6 um) and read 28.5 ps at SS on its
BUFx16f at the tree stage, inside the 35 ps that the stage holds. A global
route of the tree stage's database, timed at TT, gives the same 54.4 ps, and
36.2 ps with that one leaf on a BUFx24; every other pin stays at 47.6 ps or
less. The tree stage therefore also upsizes, without a twin, the driver of any
clock pin over 28 ps at SS (64 drivers in the first round of this pass). The
same trial route on this pass's tree gives 47.6 ps at worst, on the link
controller's own flops, and 31.4 ps on that leaf.

Global routing
--------------

The same run showed that the hold buffers of global routing took core setup at
SS from the 25 ps reached down to 7.0 ps, and that legalizing them took hold at
FF from 15 ps to 8.8 ps on the fourth pass. Hold is now repaired a second time
after the first round's buffers are legalized, and both rounds keep the 25 ps
setup margin.

.. list-table:: Global routing, RTL of 0781aa4
   :header-rows: 1

   * - Figure
     - Fourth pass
     - This pass
   * - Setup at SS, core / link / fab (ps)
     - +24.0 / +73.7 / +687.4
     - +2.7 / +75.2 / +683.0
   * - Hold at FF, core / link / fab (ps)
     - +8.8 / +14.2 / +15.0
     - +15.0 / +15.0 / +15.1
   * - Hold buffers, first / second round
     - 1,355 / none
     - 1,342 / 20
   * - Clock-pin slew at TT, worst
     - 45.8 ps
     - 47.6 ps
   * - Overflow; M2 and M3 use
     - 0; 67.1% and 67.4%
     - 0; 66.8% and 66.9%

Core setup still fell after repair, to +2.7 ps on a completion unit path
(``message_candidate[0]`` to ``held_queue[10][4]``) whose cells are mostly L
and R flavours, so the routed ECO's flavour swaps have room on it.
