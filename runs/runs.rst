Abakan-QDE runs
===============

One row per run of the flow. Slack is at SS with 5% OCV and the specification's
uncertainty, with ideal clocks before the clock tree and propagated clocks after
it; hold is the worst at SS or FF. Area is the synthesized
standard-cell area. Overflow and DRC count stay empty until a run reaches
global and detailed routing.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 16 12 10 10 14

   * - Commit
     - Stage reached
     - Cells (synthesis)
     - Worst setup slack, core / link / fab (ps)
     - Core TNS (ps)
     - Worst hold (ps)
     - Overflow, DRC
     - Cell area (um2)
   * - 3cba984
     - placement
     - 136,363
     - -18.6 / +90.6 / +699.5
     - -281.4
     - +12.8
     - not routed
     - 17,266
   * - 7e6ddde
     - placement
     - 139,578
     - -4.9 / +55.6 / +720.5
     - -4.9
     - +12.8
     - not routed
     - 17,539
   * - fbaf5cc (RTL of 4bfa412)
     - global routing
     - 139,392
     - +5.1 / +52.7 / +748.5
     - 0.0
     - +9.8 (FF)
     - 0 overflow
     - 17,557
   * - 678370d (RTL of 4bfa412)
     - detailed routing failed (DRT-0255 at the memory pins)
     - 139,392
     - as above
     - 
     - 
     - 
     - 17,557
   * - bfc456f (RTL of 4bfa412)
     - global routing
     - 139,392
     - +5.1 / +117.5 / +749.2
     - 0.0
     - +3.1 (FF)
     - 0 overflow
     - 17,557
   * - 7f089ef
     - synthesis
     - 142,075
     - not run
     - not run
     - not run
     - not routed
     - 17,900
   * - 3214464 (frozen RTL)
     - placement (four threads)
     - 142,075
     - -24.7 / +102.4 / +744.4
     - -560.3
     - +12.8
     - not routed
     - 17,900
   * - 4cd2625 (frozen RTL of 75a0d89)
     - GDS; sign-off FAIL (21 checks pass; clocks, slack, gatesim, rtl and goals miss)
     - 142,127
     - +4.0 / +37.1 / +582.7 at global routing; -11.9 (capture) and -73.9 (func, scan inputs) at sign-off
     - 0.0 at global routing
     - -2.2 (FF) at global routing, -2.1 at sign-off
     - 0 overflow, 0 routing violations; 52,755 DRC markers, all in rules that stock blocks break
     - 17,790
   * - 53dbfc3 (frozen RTL of 75a0d89)
     - detailed routing; ECO stage running
     - 141,543
     - +5.8 / +15.9 / +739.1 at global routing; -26.3 / +66.9 / +752.3 on extracted wires before the ECO
     - 0.0 at global routing; -46.1 on extracted wires
     - +6.0 (FF) at global routing, -14.7 on extracted wires
     - 0 overflow, 0 routing violations
     - 17,731
   * - 79e32d7 (frozen RTL of 75a0d89; second pass with the flavour-swap ECO)
     - GDS; sign-off FAIL (22 checks pass; slack, clocks, electrical, rtl and goals miss)
     - 141,543
     - +7.3 / +66.9 / +752.3 after the ECO; +7.3 at sign-off
     - 0.0
     - -7.0 (FF), 1 endpoint, after the ECO and at sign-off
     - 0 overflow, 0 routing violations; 52,467 DRC markers, all in rules that stock blocks break
     - 17,731
   * - aeb17e1 (RTL of 11447be; third pass, main's synthesis, ECO route)
     - GDS; sign-off FAIL (20 checks pass; routing, drc, lvs, slack, clocks and goals miss; rtl and electrical fail only on stale pending rows)
     - 143,085
     - +2.0 at sign-off (SS, func and capture)
     - 0.0
     - -10.3 (FF), 10 endpoints in func, at sign-off
     - 0 overflow; 0 violations after detailed routing, then 64 rule violations and 1 short after the ECO route
     - 17,982
   * - 9bbbfce tree, d6f1454 global routing (RTL of 11447be; leaves of 30 within 30 um)
     - global routing, stopped by the clock slew check (6 pins over 60 ps, 11 over 54 ps at TT)
     - 143,095
     - +18.7 / +119.3 / +710.3 at global routing
     - 0.0
     - +14.1 (FF)
     - 0 overflow; not routed
     - 17,982
   * - d6f1454 with leaves of 40 within 35 um (RTL of 11447be)
     - global routing, stopped by the clock slew check (none over 60 ps, 5 over 54 ps at TT)
     - 143,095
     - +24.8 / +132.2 / +707.2 at global routing
     - 0.0
     - +14.3 (FF)
     - 0 overflow; not routed
     - 17,982
   * - 912819f (RTL of the whole rate redesign)
     - clock tree, stopped: core setup missed by 359.9 ps at placement
     - 183,608
     - -359.9 / +3.8 / +746.7 at placement
     - -672,424.3
     - +12.9 (SS) at placement
     - not routed
     - 23,056
   * - 2d8185c to 3a4e5c8 (RTL of fc3ba6c, the 144-row staging alone)
     - global routing, stopped by the clock slew check (46 pins over 54 ps at TT, worst 65.9 ps), then by EST-0104 in the driver repair
     - 169,753
     - +7.6 / +122.2 / +717.8 at placement; +25.8 / +99.8 / +708.1 at global routing
     - 0.0
     - +14.0 (FF) at global routing
     - 0 overflow; not routed
     - 21,244
   * - f3a318b and two repairs (RTL of 0781aa4, pipelined redesign)
     - global routing, clock slew check passes (worst 45.8 ps at TT); trees over 350 ps of insertion at SS (core 360.3, link 388.4 ps)
     - 186,092
     - -10.6 / +61.7 / +699.2 at placement; +24.0 / +73.7 / +687.4 at global routing
     - 0.0
     - +8.8 (FF) at global routing
     - 0 overflow; not routed
     - 23,450
   * - 75f0760 (RTL of 0781aa4; release pass, first start)
     - global routing; clock slew check stopped it (54.4 ps at TT on one compact leaf); trees 327.3 and 324.9 ps of insertion at SS at the tree stage
     - 186,092
     - +7.0 / +73.6 / +683.1 at global routing
     - 0.0
     - +14.7 (FF) at global routing
     - 0 overflow; not routed
     - 23,450
   * - e086121 (RTL of 0781aa4; release pass, second start)
     - sign-off run cut off when the machine was shut down; build folder lost; routed, GDS (figures as in the next row up to global routing)
     - 186,092
     - +2.7 / +75.2 / +683.0 at global routing; +2.1 / +118.8 / +685.2 extracted
     - 0.0
     - +15.0 (FF) at global routing; +3.8 (FF) extracted
     - 0 overflow; 0 DRT violations
     - 23,450
   * - 116c30c (RTL of 0781aa4; release pass, one ``make signoff`` from an empty build folder)
     - sign-off FAIL: electrical (56 pins over the 320 ps slew limit at SS, one net); goals open on the outbound rate; 26 checks pass; routed, GDS
     - 186,092
     - +2.7 / +75.2 / +683.0 at global routing; +3.0 / +116.5 / +685.7 extracted; +3.0 (func, capture) and +116.5 (shift) at sign-off
     - 0.0
     - +15.0 (FF) at global routing; +3.3 (FF) extracted; +3.3 (FF) at sign-off
     - 0 overflow; 0 DRT violations
     - 23,450
   * - 305418a (RTL of 0781aa4; fanout limit of 32 loads in the design repairs)
     - placement, stopped: the repair split 1,285 nets behind BUFx2 drivers
     - 186,092
     - -320.6 / -210.0 / +699.7 at placement
     - -166,929.2
     - +12.9 (SS) at placement
     - not routed
     - 23,450
   * - e8ea2f1 (RTL of 0781aa4; placement repairs slew 40% under the limit)
     - global routing, no pin over its slew or capacitance limit on the estimate; detailed routing not finished
     - 186,092
     - -13.1 / +66.4 / +699.1 at placement; +18.8 / +72.8 / +684.0 at global routing
     - 0.0 at global routing
     - +14.4 (FF) at global routing
     - 0 overflow; detailed routing not finished
     - 23,450
   * - c4da332 (flow of e8ea2f1, RTL of 0781aa4; the same build folder from detailed routing on)
     - sign-off, left after 25 checks with no verdict line: electrical failed on 15 pins of net17860 over the slew limit at FF (333.5 ps) and on four stale pending rows
     - 186,092
     - -9.1 / +114.2 / +682.3 routed; +9.7 / +114.2 / +682.3 after the ECO and at sign-off
     - 0.0
     - +6.2 (FF)
     - 0 overflow; 0 after 7 iterations
     - 23,450
   * - ab572b0 (the same database as c4da332, pending list of 635acb7)
     - sign-off, SIGNOFF OPEN: open electrical (the same 15 pins at FF) and goals (outbound rate 97.06%); 26 checks pass, all seven project checks pass
     - 186,082
     - +9.7 / +114.2 / +682.3
     - 0.0
     - +6.2 (FF)
     - 0 overflow; 0
     - 23,450
   * - 90256e9 (load split at global routing; RTL of 0781aa4, stages to the tree kept from the slew margin pass)
     - ECO and final database, not signed off: 0 violations after 7 iterations, no pin over the slew limit on the ECO stage's extraction (``load_split_pass.rst``)
     - 186,092
     - +16.8 / +67.0 / +684.4 at global routing; -10.9 / +95.8 / +680.2 routed; +7.3 / +95.8 / +680.2 after the ECO
     - 0.0 after the ECO
     - +5.4 (FF) after the ECO
     - 0 overflow; 0 after 7 iterations
     - 23,450
   * - dbc1dbf (RTL repairs and read pacing; flow of the load split pass, from an empty build folder)
     - GDS, not signed off: 0 violations after 7 iterations, 26 pins of one net of 63 inputs over the slew limit at FF on the ECO stage's extraction (``repair_pass.rst``)
     - 187,138
     - +2.8 / +93.3 / +668.1 at placement; +5.0 / +83.2 / +668.4 after the tree; +16.3 / +63.1 / +668.1 at global routing; -1.2 / +87.9 / +669.5 routed; +6.0 / +87.9 / +669.5 after the ECO
     - 0.0 after the ECO
     - +3.2 (FF) after the ECO
     - 0 overflow; 0 after 7 iterations
     - 23,606
   * - 6844afd (split above 48 inputs; stages to the tree kept from the repair pass)
     - sign-off at 9a2cbae, SIGNOFF OPEN on the goals only: 0 violations after 5 iterations, no pin over the slew limit (``repair_pass.rst``)
     - 187,138
     - +3.5 / +63.7 / +658.2 at global routing; +3.4 / +98.6 / +672.7 routed, no ECO swap; +3.4 (func, capture) at sign-off
     - 0.0
     - +5.7 (FF) routed and at sign-off
     - 0 overflow; 0 after 5 iterations
     - 23,606
   * - dd5e8df (transit and rate repairs; flow of 6844afd, from an empty build folder)
     - global routing, stopped by the clock slew check (25 pins over 54 ps at TT, worst 82.7 ps) (``transit_rate_pass.rst``)
     - 193,329
     - -102.2 / +19.7 / +709.6 at placement; -24.1 / +17.3 / +709.1 after the tree; -7.0 / +1.8 / +696.2 at global routing
     - -13.4 at global routing
     - +13.9 (FF)
     - 0 overflow; not routed
     - 24,329
   * - dd5e8df (tree pins held to 30 ps, up to six rounds, ad2b174; stages to placement kept)
     - global routing, stopped by the clock slew check (11 pins over 54 ps at TT, worst 61.3 ps) (``transit_rate_pass.rst``)
     - 193,329
     - -30.3 / +8.9 / +710.8 after the tree; -61.0 / +19.4 / +696.2 at global routing
     - -2,608.5 at global routing
     - +7.0 (FF)
     - 0 overflow; not routed
     - 24,329
   * - fbb12c4 (registered return hold; flow of 6844afd)
     - placement (``transit_rate_pass.rst``)
     - 193,585
     - -18.6 / +112.6 / +737.5 at placement
     - -252.2
     - +11.8
     - not routed
     - 24,344
   * - fbb12c4 (flow of 62a2edf, from an empty build folder)
     - sign-off at 62a2edf, SIGNOFF OPEN on the goals only (the outbound rate) (``transit_rate_pass.rst``)
     - 193,585
     - -11.0 / +116.4 / +735.1 after the tree; -17.5 / +76.9 / +727.8 at global routing; -60.0 / +114.6 / +729.3 routed; +3.7 / +114.6 / +729.3 after 41 ECO swaps and at sign-off (func, capture)
     - -61.2 at global routing; -420.2 routed; 0.0 after the ECO
     - +4.5 (FF) after the ECO and at sign-off
     - 0 overflow; 0 after 6 iterations
     - 24,344
   * - 25da65b (flow of 45ad23a, from an empty build folder)
     - global routing; detailed routing stopped unfinished (``pin_hold_pass.rst``)
     - 193,908
     - -61.4 / +106.4 / +645.1 at placement; -24.2 / +110.7 / +641.4 after the tree; -15.0 / +66.9 / +626.6 at global routing
     - -2463.6 at placement; -44.3 at global routing
     - +15.0 (FF) at global routing
     - 0 overflow; not routed
     - 24,384
   * - 32b2928 (load split trial on the database of c4da332)
     - incremental detailed route of one split net, stopped in its first iteration in five routes as its memory grew about 2 GB a minute, and stopped on signal 11 before routing in a sixth (``split_trial.rst``)
     - 186,092
     - not timed
     - not timed
     - not timed
     - not finished
     - 23,450
   * - 1cfb317 (RTL of 11447be; leaves of 40 within 35 um, fab_clk driver split)
     - global routing, stopped by the clock slew check (6 pins over 60 ps at TT, all on core_pll_far)
     - 143,095
     - +24.5 / +131.5 / +707.2 at global routing
     - 0.0
     - +9.5 (FF)
     - 0 overflow; not routed
     - 17,982
   * - 6cc0c52 (RTL of 11447be; BUFx24 PLL repeaters)
     - global routing, clock slew check passes (worst 52.0 ps at TT); 141,584 cells, 58% utilization
     - 143,095
     - +24.5 / +132.5 / +707.2 at global routing
     - 0.0
     - +14.3 (FF)
     - 0 overflow; not routed
     - 17,982

The record of these runs is ``trial_placement.rst``. The layout picture is
``qde_place.png`` (placement density of the second run of the first full pass, RTL of
4bfa412, flow of bfc456f, macros outlined), and the
report excerpts are the files named ``place_7e6ddde_*``. The bench rates and
transit of the RTL after 7e6ddde are recorded in ``bench_rates.rst``, and the
outbound fixes, the mutant check and the synthesis of 7f089ef in
``cut_frames_and_disables.rst``. The clock tree and routing runs of the first
full pass are recorded in ``first_pass.rst``, and the routed pass of the frozen RTL, with
its sign-off, in ``frozen_pass.rst`` (worst paths ``frozen_pass_worst_paths.txt``), and
the second routed pass, its ECO and sign-off in ``second_pass.rst`` (worst paths
``second_pass_worst_paths.txt``). The rtl proof of
main's synthesis is in ``rtl_proof.rst``, and the third pass, with that synthesis, its
ECO route and sign-off, in ``third_pass.rst`` (worst paths ``third_pass_worst_paths.txt``). The held status words and the write arbiter's new
priorities are recorded in ``write_channel.rst``. The time of the CI run and where it goes are in
``ci_time.rst``. The trials of the clock
leaves, the scan order by leaf and the margins of global routing are in
``flow_trials.rst``. The rates of the redesign at 912819f against 313983e, with the
cycle accounts of the outbound fill and the inbound drain, are in ``rate_redesign.rst``. The fourth
pass, which stopped before detailed routing on the redesign's placement timing and on the clock slew check,
is in ``fourth_pass.rst``.
The bench traffic that catches two former mutant survivors is recorded in ``mutant_survivors.rst``.
The transit run with the fabric unpaced and the read pacing that it led to are recorded in
``transit_pacing.rst``.
The pass of the repaired RTL of dbc1dbf from an empty build folder, with the second route of the split above 48
inputs and its sign-off, is in ``repair_pass.rst`` (picture ``qde_routed.png``, worst paths
``repair_pass_worst_paths.txt``).
The release pass, with its tree changes, its routing and sign-off, is in ``release_pass.rst`` (worst paths ``release_pass_worst_paths.txt``). The two attempts on its slew miss, a
fanout limit and a slew margin at placement, are in ``slew_margin_pass.rst``, with the margin's routed pass
and its sign-off (worst paths ``slew_margin_pass_worst_paths.txt``; its picture is ``qde_routed.png`` at commit 63fcf3d). The
cycle account of the queues18 run is in ``queues18_trace.rst``.
The load split at global routing and its routed pass are in ``load_split_pass.rst``, with the probe behind it
(``slew_estimate_probe.tcl`` and ``slew_estimate_probe.py``).
The workload rates over seeds, the descriptor tag bursts behind the inbound shortfall and the trials of a
tag reserve are in ``inbound_tag_bursts.rst``.
The record slots in front of the completion unit's inbound intake and the sixteen descriptor tags, with the
transit run's longer workload part, are in ``inbound_transit_rate.rst``.
The trial of 40 and 48 data tags, and of more staging rows with and without the hold on data returns, is in
``data_tag_trial.rst``. The cycle account of the outbound rate and the trial of a bound on read issue in place
of the return hold are in ``outbound_window_trial.rst``.
The hold on data returns and its trials are in ``outbound_transit_bound.rst``. The pass of the RTL of dd5e8df,
whose two starts stopped at global routing, and the routed pass and sign-off of main's RTL of fbb12c4 are in
``transit_rate_pass.rst`` (picture ``qde_routed.png``, worst paths ``transit_rate_pass_worst_paths.txt``).
The pin hold's two mends of the outbound path, their testbench cases and the holds tried, and the layout of
its RTL through global routing with the clock round's two stops, are in ``pin_hold_pass.rst``.
