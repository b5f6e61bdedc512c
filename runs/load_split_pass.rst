Load split pass: the nets of most loads split before global routing
===================================================================

The slew margin pass (``slew_margin_pass.rst``) left 15 gate inputs of one net
over the 320 ps slew limit at FF: net17860, 84 inputs on one BUFx10, at
333.5 ps in sign-off's extraction. A second driver for it on the routed
database could not be routed (``split_trial.rst``). This pass splits the
nets of most loads in the global routing stage instead, before any wire is
drawn, and routes the whole design again. The RTL is that of commit 0781aa4,
as in the slew margin pass.

The measure
-----------

``runs/slew_estimate_probe.tcl`` read every data pin over 100 ps of slew on
the slew margin pass's global-route estimate (``09_2_groute.odb``) and on
sign-off's extraction of its final database, at SS, FF and TT, and listed
each net with a pin over 180 ps routed at FF. ``runs/slew_estimate_probe.py``
then set the two side by side, net by net. The routed half was run with the
committed script; the estimate's reports came from the same commands run on
the same database just before the script was written:

::

   inputs    nets  worst routed (ps)  over 250 ps  routed / estimate at the worst pin
   17-32        1     192.6 (net17808)      0        1.08 to 1.08
   33-48       10     217.1 (net18592)      0        0.99 to 1.35
   49-64       35     267.3 (net19094)      5        1.00 to 1.47
   65-96       56     333.5 (net17860)      9        0.97 to 1.71
   97+          4     293.4 (net17872)      1        1.36 to 1.59, 1 at or under 100 ps on the estimate

The global-route estimate read net17860 at 205.9 ps at FF, against 333.5 ps
routed. The routed slew of the nets of most loads runs far above their
estimate, while no net of 32 inputs or fewer came above 192.6 ps, so the
miss is one of load count, which a margin on the estimate cannot hold
without buffering most nets that need none. The global routing stage now
first splits each signal net of more than 64 gate inputs that a buffer or an
inverter drives into groups of at most 48 (``flow/load_split.tcl``, and
``doc/plan.rst``, Implementation flow). The 49 to 64 inputs band, which came out at
most 267.3 ps, is left whole.

How the run was made
--------------------

A clean clone of main at commit 90256e9 got a build folder holding copies of
the slew margin pass's stages up to the clock tree (``09_1_cts.odb``) and
their stamps. ``make gds NUM_CORES=8`` then found the inputs of every stage
up to the tree unchanged and began at global routing at 15:49. Global
routing ended at 16:58, and detailed routing ran at eight threads from then
on, with 24 GB of swap beside the machine's 47 GB of memory.

Global routing
--------------

The split cut 229 nets with 253 copies of their drivers and left no net of
more than 64 inputs whole (``reports/09_2_split.rpt``). After all of the
stage's repairs, ``reports/09_2_design.rpt`` lists no pin over its slew or
capacitance limit, and the largest signal net has 65 inputs (``_000421_``,
which the later repairs grew by one).

.. list-table:: Global routing, RTL of 0781aa4
   :header-rows: 1

   * - Figure
     - Slew margin pass
     - This pass
   * - Setup at SS, core / link / fab (ps)
     - +18.8 / +72.8 / +684.0
     - +16.8 / +67.0 / +684.4
   * - Hold at FF, core / link / fab (ps)
     - +14.9 / +14.4 / +15.1
     - +15.0 / +15.0 / +15.0
   * - Endpoints sent to hold repair, first / second round
     - 1,361 / 29
     - 1,391 / 43
   * - Cells after the stage
     - 182,817
     - 183,113
   * - Clock-pin slew at TT, worst
     - 45.6 ps
     - 44.9 ps
   * - Overflow; M2 and M3 use; wire
     - 0; 67.06% and 67.14%; 1,478,925 um
     - 0; 67.26% and 67.40%; 1,486,403 um

Detailed routing
----------------

Detailed routing converged in seven iterations (52,241, 5,475, 3,649, 80,
10, 8 and 0 violations) in 3 hours 28 minutes, at a peak of 47.8 GB, and
wrote its database at 20:38. The first three iterations took 58, 69 and 52
minutes in swap (51,949, 5,444 and 3,486 violations in the slew margin pass,
whose route took 2 hours 56 minutes). The routed wire is 1,136,276 um with
1,997,502 vias (1,130,219 um and 1,992,087 vias before), and the router's
antenna check found no violation.

On the ECO stage's extraction of the routed wires, core setup at SS fell from
+16.8 ps at global routing to -10.9 ps (TNS -11.1 ps), and hold at FF from
+15.0 to +5.4 ps (scan clock; core +5.9 ps). The ECO stage swapped two cells
to SL for setup and none for hold, and found no pin over its slew limit at
either corner:

::

   SS  core_clk  worst setup slack      7.3 ps, TNS        0.0 ps, worst hold slack    31.6 ps
   SS  link_clk  worst setup slack     95.8 ps, TNS        0.0 ps, worst hold slack    36.8 ps
   FF  core_clk  worst setup slack    245.8 ps, TNS        0.0 ps, worst hold slack     5.9 ps
   FF  scan_clk  worst setup slack    467.3 ps, TNS        0.0 ps, worst hold slack     5.4 ps
   Slew round 1: 0 pins over their limit
   Slew swaps kept: 0, pins left over their limit: 0

In the slew margin pass the same stage found 16 pins over the limit, all on
net17860, and left 15. The final database was written at 20:50.

Not done
--------

Sign-off has not been run on this database, so its figures (setup +7.3 ps at
SS and hold +5.4 ps at FF, against +9.7 and +6.2 ps in the slew margin pass's
sign-off) are the flow's own extraction, not sign-off's, and the slew miss
stays open in ``signoff/pending`` until ``make signoff`` judges it. The GDS,
the views, the project checks and the layout picture of this pass were not
made. The setup shift from global routing to the routed extraction was
27.7 ps at the core's worst endpoint, against the 25 ps margin that global
routing repairs with.
