Proof of the netlist against the RTL at the floorplan
=====================================================

Sign-off's rtl check compares the RTL with the netlist of a database, register
by register. In the sign-off run of the first routed pass (``frozen_pass.rst``)
it left 6,164 of 22,427 registers unproved, because synthesis renamed register
arrays and merged equal registers, so 1,640 RTL registers had no partner.
Synthesis now keeps the arrays' names (``flow/synth_canonicalize.tcl``) and
the registers it would merge (``flow/merged_registers.py``), and commit
11447be stops holding a tag bit and a mask bit that only ever load a 1.

Run
---

The RTL, flow and bench of main at commit 11447be, synthesized with ``make``
and taken to the power grid stage (``05_power.odb``), judged by ``signoff run``
with ``--only rtl`` and the sign-off configuration pointed at that database.
It took 1,644 s at 4 cores.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - ports
     - pass: the same port bits as the RTL
   * - outputs
     - pass: 798 of 798 outputs proved equal to the RTL
   * - registers
     - pass: 22,980 of 24,071 next states proved equal to the RTL; the other
       1,091 were decided by simulation, not by proof
   * - clocks
     - pass: 23,505 of 23,505 registers' clocks and edges proved equal
   * - resets
     - pass: 23,505 of 23,505 registers' resets and sets proved equal
   * - macros
     - pass: 1,381 of 1,381 memory inputs proved equal to the RTL
   * - random
     - pass: no difference from the RTL in 64 random runs of 20,000 cycles

The check passes. It compares only with ``scan_en`` low and leaves the 16
``scan_out`` ports out. It is not a full proof: the 1,091 next states that the
prover left undecided, among them ``u_completion.cwr_ecc``,
``u_completion.message_candidate`` and ``u_fetch.place_entry``, rest on the 64
random runs. Before commit 11447be the same synthesis left 37 next states
unproved, through the two bits that commit removes.

This synthesis has not yet been routed, so no sign-off run of a final
database has judged it.
