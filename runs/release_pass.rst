Release pass: the pipelined RTL routed and judged by sign-off
===============================================================

This pass takes the RTL of commit 0781aa4 (186,092 cells at synthesis) from an
empty build folder to the GDS and judges it with ``make signoff``. The fourth
pass (``fourth_pass.rst``) had stopped this RTL at the tree stage, whose trees
missed the 350 ps insertion limit of requirement 7.

How the run was made
--------------------

A clean clone of main at 116c30c with an empty build folder ran ``make signoff
NUM_CORES=8 SIGNOFF_CORES=12`` once, from synthesis to the sign-off verdict:
synthesis started at 09:49, the GDS was written at 12:22, and the sign-off run
ended at 13:50. Detailed routing ran at eight threads with 24 GB of swap beside
the machine's 47 GB of memory.

An earlier start of the same flow had been cut off during its sign-off run,
when its machine was shut down, and its build folder was lost. Up to global
routing, that start and this run gave the same figures; detailed routing
differed slightly between them (its first iteration left 52,393 violations
there and 52,806 here), and the figures below are all of this run. The
commits that the changes below came in are named where they are described;
the run itself is of 116c30c.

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

Detailed routing and the ECO
----------------------------

Detailed routing converged in seven iterations (52,806, 5,462, 3,599, 89, 6,
6 and 0 violations) in 1 hour 18 minutes at eight threads, with a peak of 47.8
GB. The routed wire is 1,126,322 um with 1,984,728 vias, and the router's
antenna check found no violation.

On the extracted wires the ECO stage swapped three cells between flavours:

::

   SS  core_clk  worst setup slack      3.0 ps, TNS        0.0 ps, worst hold slack    29.6 ps
   SS  link_clk  worst setup slack    116.5 ps, TNS        0.0 ps, worst hold slack    34.1 ps
   FF  core_clk  worst setup slack    248.0 ps, TNS        0.0 ps, worst hold slack     3.3 ps
   FF  link_clk  worst setup slack    481.7 ps, TNS        0.0 ps, worst hold slack     7.4 ps

   _219036_                        OA21x2 R -> SL    setup
   u_link_tx.lnk_tx_data[75]       SDFHx1 L -> R     hold -0.9 -> 7.4 ps
   place22910                      BUFx10 L -> SL    slew: 59 -> 57 pins over

From global routing to the extraction, core setup at SS rose by 0.3 ps (2.7 to
3.0 ps) and link setup by 41.3 ps, while hold at FF fell by 11.7 ps on the
core clock and 7.6 ps on the link clock (15.0 to 3.3 and 7.4 ps), the one
endpoint below zero mended by a swap. The third pass had lost 22.3 ps of core
setup and 25.6 ps of hold over the same step, with the ECO route's rerouted
leaves among them.

The routed extraction also found 59 pins over the 320 ps slew limit, all on
one net (below), which the stage's flavour swaps could not bring under it.

Sign-off
--------

``signoff run signoff/qde.toml -j 12 --record`` took 88 minutes. Its verdict
is SIGNOFF FAIL: 26 checks passed, ``electrical`` failed, and ``goals`` is
open on the listed outbound rate. Frozen, antenna, rebuilt, levels, faults and
record had nothing to judge. ``runs/signoff.csv`` holds its figures, and
``release_pass_worst_paths.txt`` the worst setup path at SS and hold path at FF
of each mode, written by ``scripts/worst_paths.py`` from its timing reports.

::

   PASS  slack        49 of 49 items passed
   PASS  clocks       21 of 21 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   FAIL  electrical   8 of 15 items passed
         fail slew/func/SS: 56 pins over; worst _207494_/B 0.3681 ns (at most 0.32)
         fail slew/func/FF: 57 pins over; worst _207494_/B 0.3868 ns (at most 0.32)
         fail slew/func/TT: 56 pins over; worst _207494_/B 0.3699 ns (at most 0.32)
         (and the same in shift and capture at SS and FF)
   OPEN  goals        6 of 7 items passed
         fail bench_outbound_rate_pct: 97.06 (at least 100)
   SIGNOFF FAIL qde (not signed off): 26 passed; failed: electrical; open: goals

.. list-table:: Worst slack at sign-off (ps)
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at FF
   * - func
     - +3.0
     - +3.3
   * - shift
     - +116.5
     - +3.3
   * - capture
     - +3.0
     - +3.3

The worst setup path runs from ``u_in_drain.slot_head[1]`` through a BUFx5
and a BUFx10 of 94 loads into a chain of mostly R-flavour gates to
``u_in_drain.placed_data[161]``.

**The slew miss.** Every pin over the limit is a gate input on net22909, on
which the placement stage's repair left one BUFx10 (``place22910``) for 100
gate inputs and a BUFx2 in an 8 x 37 um box. Global routing's repair, which
holds slew 10% under the limit on its own estimate, did not split the net; the
routed extraction read 59 pins over; and the ECO stage, which only swaps
flavours because an incremental detailed route of this block exceeds the
machine's memory, took the driver to SL and left 57 over. Sign-off's
extraction, with via resistance, reads 368.1 ps at SS. The miss is listed in
``signoff/pending`` with these figures. The fix belongs in the flow's repairs
before detailed routing (a fanout limit, so that no net keeps 100 loads), and
needs another routed pass, which this session did not run.

Project checks
--------------

``scripts/project_checks.sh`` ran beside the sign-off run on the same final
database:

::

   PASS  floorplan: Floorplan check: 51 passed, 0 failed
   PASS  slvt: VT PASS (SLVT 5.54% of 182235 cells, limit 28%)
   PASS  clock_tree: CLOCK TREE PASS
   PASS  pulses
   FAIL  four_state_rtl: FOUR-STATE FAIL: compile
   PASS  four_state_netlist
   PASS  scan_shift

The RTL four-state run did not compile: Icarus does not take the automatic
variables with initializers in a loop body of ``qde_desc_fetch.sv``, which the
rate redesign added. ``scripts/four_state.sh`` now makes them static
declarations followed by blocking assignments in a copy of the RTL for Icarus;
after that change the RTL run passes (10,097 control samples, no output
unknown after reset), and its test on a damaged copy still fails as it must.
That run was made after the sign-off run, on the same RTL, and not inside
``make signoff``.

The trees on the final database, from the clock-tree check (SS, capture):

::

   clock     leaves  early(ps)   late(ps) skew(ps)  insert(ps)
   core_clk   26195      289.7      324.9     35.1       324.9
   link_clk    4558      271.5      309.2     37.7       309.2
