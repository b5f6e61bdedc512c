Repair pass: the RTL of dbc1dbf through the flow
=================================================

The RTL of commit dbc1dbf repairs four faults seen at the ports: stale
descriptor rows, the abort beat owed after a core reset, host error reporting,
and outbound transit, which the read pacing brings within 16 ns for entries
of every size. The machine's build folder had been emptied since the load
split pass, so this pass starts from an empty build folder. It was run in a
clean clone of main at dbc1dbf as ``make place NUM_CORES=8`` and then ``make
build/qde/09_2_groute.odb NUM_CORES=8``, with the flow of the load split pass
(the load split at global routing since commit b2428c3).

Synthesis and placement
-----------------------

Synthesis gives 187,138 cells (186,092 for 0781aa4) and 23,606 um2 of
standard cells. Placement ended at 08:03, 20 minutes after synthesis, with 1,197 buffers
in 195 nets from its repair and the slack below (``reports/08_place_slack.txt``)::

   SS  core_clk  worst setup slack      2.8 ps, TNS        0.0 ps, worst hold slack    39.9 ps
   SS  link_clk  worst setup slack     93.3 ps, TNS        0.0 ps, worst hold slack    12.8 ps
   SS  fab_clk   worst setup slack    668.1 ps, TNS        0.0 ps, worst hold slack    41.2 ps
   SS  scan_clk  worst setup slack     52.0 ps, TNS        0.0 ps, worst hold slack    10.5 ps

The worst core path runs in the tag tracker, from ``u_tags.tag_busy[0]`` to
``u_tags.rec_data[15]``, and is not one of the paths that the repairs
changed. The placement of 0781aa4 gave -10.6 ps core setup in the fourth
pass. The steps of CI that need a placed database passed on this one: the
floorplan check (51 of 51) and its damaged-design case, the ECO guard's
cases, and ``signoff run --early``.

Clock trees
-----------

The tree stage ended at 08:13. On the placement wires at SS, core insertion
is 348.5 ps at the most on the rising edge (378.3 ps on the falling edge) and
link insertion 338.7 ps (``reports/09_cts_latency.rpt``). Requirement 7 is
judged on extracted wires by ``scripts/clock_tree.sh``, which has not yet run
on this pass; in the slew margin pass the tree stage read 329.8 ps for core
and the extracted wires 326.2 ps. After the stage's
repairs (``reports/09_cts_slack.txt``)::

   SS  core_clk  worst setup slack      5.0 ps, TNS        0.0 ps, worst hold slack    33.6 ps
   SS  link_clk  worst setup slack     83.2 ps, TNS        0.0 ps, worst hold slack    34.6 ps
   FF  core_clk  worst setup slack    264.0 ps, TNS        0.0 ps, worst hold slack    10.1 ps
   FF  link_clk  worst setup slack    504.6 ps, TNS        0.0 ps, worst hold slack     9.2 ps

Global routing
--------------

Global routing was still running when this record was written.

