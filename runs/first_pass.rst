First full pass
===============

These runs take the RTL of commit 4bfa412 through the project's stages after
placement: clock trees, global and detailed routing, fill and the GDS. Each is
``make`` at ``NUM_CORES=8`` in one build folder, which restarts from the first
stage whose inputs changed. Slack is at SS and FF with 5% OCV and the
specification's uncertainty.

Placement (commit fbaf5cc)
--------------------------

Synthesis gives 139,392 cells and 17,557 um2 of cell area. The die is
168.48 by 252.72 um (core 164.16 by 248.40 um) at 52.9% utilization. After
placement and repair, with ideal clocks:

::

   SS  core_clk  worst setup slack     45.0 ps, TNS        0.0 ps, worst hold slack    32.1 ps
   SS  link_clk  worst setup slack     71.5 ps, TNS        0.0 ps, worst hold slack    12.8 ps
   SS  fab_clk   worst setup slack    758.0 ps, TNS        0.0 ps, worst hold slack    41.0 ps

Clock trees (commit fbaf5cc)
----------------------------

The first tree run was stopped during hold repair. It had found 13,287 hold
misses, almost all on the scan enables, because the flow's constraints leave
``scan_en`` free and time it from the tester pin edge against the whole
insertion delay. Repair added buffers to a net of 23,000 loads at about one an
iteration. In every sign-off mode ``scan_en`` and ``test_mode`` are held by case
analysis, and the tester changes them only with the clocks stopped, so the
repair stages now add a false hold path from both pins
(``flow/qde_repair.sdc``). The scan inputs keep their hold check. Their hold at
the tester pin spans the scan clock's own tree, the controller and the core
tree (585 ps at SS on the longest chain head), so repair may use the kit's
delay cells there, which the platform otherwise bars.

The second run built trees of seven buffer levels (core, 18,498 sinks) and six
(link, 4,236 sinks). Without derates and with placement wires, insertion from
the PLL pin is 259 and 251 ps at SS, with 15 and 38 ps of skew. Repair added
1,812 hold buffers and left:

::

   SS  core_clk  worst setup slack      9.2 ps, TNS        0.0 ps, worst hold slack    31.1 ps
   SS  link_clk  worst setup slack     75.6 ps, TNS        0.0 ps, worst hold slack    23.1 ps
   FF  core_clk  worst setup slack    274.4 ps, TNS        0.0 ps, worst hold slack    10.0 ps
   FF  link_clk  worst setup slack    445.1 ps, TNS        0.0 ps, worst hold slack     9.2 ps

Global routing (commit fbaf5cc)
-------------------------------

Global routing on M2 to M7, with a quarter of each layer held back, has no
overflow (1,115,276 um of wire, M2 at 43% and M3 at 49% of their resources).
With the routed wires, core setup fell to -65.4 ps (TNS -1,408.7 ps), and
repair brought it back:

::

   SS  core_clk  worst setup slack      5.1 ps, TNS        0.0 ps, worst hold slack    31.4 ps
   SS  link_clk  worst setup slack     52.7 ps, TNS        0.0 ps, worst hold slack    31.6 ps
   FF  core_clk  worst setup slack    243.9 ps, TNS        0.0 ps, worst hold slack    10.0 ps
   FF  link_clk  worst setup slack    422.3 ps, TNS        0.0 ps, worst hold slack     9.8 ps

Detailed routing failed (commit 678370d)
----------------------------------------

The detailed router stopped after 39 minutes of its first pass, at 36 GB:

::

   [ERROR DRT-0255] Maze Route cannot find path of net u_fetch.prefetch_read_data\[46\]
     in worker of routeBox ( 67830 95760 ) ( 71820 99750 ).
   Failed to find a path between pin u_fetch.u_prefetch.u_macro/rd_out[20] and source aps:

All fourteen failing route boxes lie along x = 67.8 um, the east edge of the
mirrored state table and prefetch buffer. Both memories' M4 obstruction covers
the whole macro, pins included, so a pin can be reached only straight along
its M4 track, and both macros sat 0.03 um off the M4 track grid (pin centres
at 119.706 um against tracks at 0.012 + 0.048 k um). The register files leave
0.1 um of M4 free inside their pin edge, so their off-track pins routed.

The macro stage now moves each memory up by whole rows until its first M4 pin
is centred on a track (every 2.16 um, eight rows), and the flow was run again
from that stage (commit f0d270d).

Second run (commits f0d270d and bfc456f)
----------------------------------------

The macro stage put every memory on a row that is a multiple of eight, so the
memories moved up by up to 1.9 um. Placement then ended 41.6 ps short on
``core_clk`` (TNS -784.0 ps), against 45.0 ps to spare in the first run.

The tree stage of this run used clusters of up to 30 flops within 50 um, and
the core tree came out with six buffer levels instead of seven. The clock tree
check (``scripts/clock_tree.sh``, placement wires, no derates) on the tree
before repair gives:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion at SS (ps)
     - Skew at SS (ps)
     - Insertion at FF (ps)
     - Skew at FF (ps)
   * - ``core_clk``, first run
     - 446.0
     - 36.9
     - 294.4
     - 36.2
   * - ``core_clk``, second run
     - 428.8
     - 36.2
     - 276.0
     - 32.8
   * - ``link_clk``, first run
     - 504.6
     - 81.4
     - 321.1
     - 71.2
   * - ``link_clk``, second run
     - 484.4
     - 73.2
     - 303.7
     - 59.8

The latest clock pins of both trees are memory pins, hung on a leaf up to 50 um
away from their driver, and the controllers' own flops arrive at 407 and 429
ps at SS, because the tree builder balances them against the trees below the
controllers with chains of delay buffers. Both trees still miss 350 ps at SS.
The frozen RTL builds each controller from the strongest SLVT gate and OR
cells. From the cells' delays in the first run that should save about 35 ps a tree,
which no run has measured yet. The memories still need their own
buffer beside their clock pin, and the controller's own flops should not be
balanced against the tree below it.

Repair after the tree added 73 hold buffers, now mostly delay cells, and after
global routing (no overflow, 1,106,332 um of wire) 376 more:

::

   SS  core_clk  worst setup slack      5.1 ps, TNS        0.0 ps, worst hold slack    29.9 ps
   SS  link_clk  worst setup slack    117.5 ps, TNS        0.0 ps, worst hold slack    24.8 ps
   SS  fab_clk   worst setup slack    749.2 ps, TNS        0.0 ps, worst hold slack    35.5 ps
   FF  core_clk  worst setup slack    223.8 ps, TNS        0.0 ps, worst hold slack     3.1 ps
   FF  link_clk  worst setup slack    496.6 ps, TNS        0.0 ps, worst hold slack     8.6 ps
   FF  fab_clk   worst setup slack    876.6 ps, TNS        0.0 ps, worst hold slack    10.8 ps

The worst core path after global routing (``first_pass_groute_core_path.txt``)
runs from ``hst_wr_ready``, with its 400 ps port budget counted from the mean
clock arrival, through a buffer tree of 56 loads to the held write data
registers, 5.1 ps inside the period. The whole slack summary is in
``first_pass_groute_slack.txt``.

Detailed routing of the second run
----------------------------------

The detailed router passed the memory pins this time. Pin access took 14
minutes, and the first iteration 58 minutes at 38 GB (peak 39.9 GB), ending
with 44,221 violations:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    245      0     68      0     27      0      3      0
   EOL                  0   2464      0    489      0    104      0      4      0      1      0      0
   Metal Spacing       98   1002      0   2051      0     32      0     40      0      6      0      4
   Recheck             24   8979      0   5773      0   1119      0    135      0     20      0      0
   Short                0   3587    136    829     12     59     19     56      8     45      0      1
   eolKeepOut           0  14619      0   1703      0    435      0     21      0      3      0      0

Its second iteration had not ended when the run was stopped, so this run
has no routed database, GDS, extracted timing or sign-off. Nine tenths of the
violations lie on M2 and M3, which global routing had filled to 42% and 49% of
their tracks while M4 to M7 stayed below 18%. The next run holds back more of
M2 and M3 in global routing, so that routes move up to M4 and M5, and judges
the effect at global routing before it starts the detailed router.
