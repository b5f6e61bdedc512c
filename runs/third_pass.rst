Third routed pass: main's synthesis and RTL (in progress)
=========================================================

This pass takes the RTL of commit 11447be through main's synthesis, which
keeps register arrays under their names and the registers that it would
merge, so that the rtl check can pass on a final database
(``rtl_proof.rst``). It runs in a build folder of its own, with four threads
from the scan stage to global routing and eight for detailed routing. The
stages through the power grid are those that the rtl check judged. Global
routing ran twice: first with the flow of commit 1231de2, then with the slew
margin of commit 437303c, which alone changed its inputs; the figures below
are from the second. Slack is at SS and FF with 5% OCV and the
specification's uncertainty.

Synthesis gives 143,095 cells. After placement, with ideal clocks, core setup
was -19.0 ps (TNS -331.0 ps).

After the clock trees and repair, with 1,425 hold buffers (3,219 in the
second pass):

::

   SS  core_clk  worst setup slack      2.9 ps, TNS        0.0 ps, worst hold slack    29.1 ps
   SS  link_clk  worst setup slack    151.2 ps, TNS        0.0 ps, worst hold slack    32.4 ps
   FF  core_clk  worst setup slack    230.4 ps, TNS        0.0 ps, worst hold slack    10.0 ps
   FF  link_clk  worst setup slack    513.7 ps, TNS        0.0 ps, worst hold slack     8.1 ps

Global routing has no overflow, with 1,183,097 um of wire (M2 at 57.2% and M3
at 60.5% of their resources). With the routed wires core setup fell to
-45.5 ps (TNS -4,570.2 ps). Repair with slew held 10% under its limit
buffered 5 nets, then resized 91 cells (75 by flavour) and added 409 hold
buffers, and left:

::

   SS  core_clk  worst setup slack      5.0 ps, TNS        0.0 ps, worst hold slack    30.4 ps
   SS  link_clk  worst setup slack    120.1 ps, TNS        0.0 ps, worst hold slack    33.0 ps
   SS  fab_clk   worst setup slack    703.8 ps, TNS        0.0 ps, worst hold slack    35.4 ps
   FF  core_clk  worst setup slack    196.4 ps, TNS        0.0 ps, worst hold slack     4.8 ps
   FF  link_clk  worst setup slack    505.2 ps, TNS        0.0 ps, worst hold slack    10.3 ps
   FF  fab_clk   worst setup slack    859.5 ps, TNS        0.0 ps, worst hold slack    10.0 ps

Rebuilt from an empty build folder
----------------------------------

The build folder of the first start was lost with its machine. ``make route
NUM_CORES=8`` on commit 347ecde rebuilt the pass from an empty folder, with
eight threads from synthesis on. Every figure above came out the same:
143,095 cells, -19.0 ps of setup after placement, and the same slack after the
tree and after global routing, to the tenth of a picosecond. The stages before
detailed routing took 38 minutes.

Detailed routing
----------------

Detailed routing converged to no violations in 1 hour 4 minutes at eight
threads, at a peak of 42.5 GB, with nothing else running on the machine:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Minutes
   * - 0
     - 34,748
     - 22.6
   * - 1
     - 3,155
     - 24.5
   * - 2
     - 1,477
     - 10.9
   * - 3
     - 43
     - 3.9
   * - 4 to 6 (guide and stubborn tiles)
     - 10, 10, 0
     - 1.6

The routed design has 902,343 um of wire and 1,462,756 vias.

ECO stage
---------

The ECO stage as it stood (commit 5f28498) stopped at its first hold round
with STA-2200: the endpoint ``u_fetch.u_prefetch.u_macro/wd_in[29]`` is a bit
of a memory's bus pin, which the stage looked up with its brackets escaped.
Commit 270648f looks such a name up by its plain path.
