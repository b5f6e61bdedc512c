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

Detailed routing, which took 2 hours 35 minutes in the second pass, could not
end before this record had to be written, so it was stopped after its first
minutes. The detailed routing, ECO, fill, GDS and sign-off of this pass have
not been run.
