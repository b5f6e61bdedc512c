Two mutant survivors answered by new bench traffic
==================================================

These runs are ``signoff run signoff/qde.toml --only
lock,design,bench,coverage,mutants -j 3`` and ``QDE_TB_FOLDER=build/tb bash
tb/run.sh``, on the RTL of 10a527a and the bench of 9f677be. The failing
lines come from the sign-off's mutated netlist, built with the new bench and
run with ``+signoff_mutant=N``.

The mutant check caught 25 of the 30 mutants of its draw over all modules, one
short of its bar. Two of the five survivors changed what the ports show, but no
bench run reached the traffic that shows it.

The first inverts one address bit of the scheduler's lookup that finds the
queue of a stage dispatch among its fast-take notes. A dispatch of one queue
then steps the fast-take position of another. The notes belong to inbound
queues, so the outbound dispatch that reaches a stale note needs a queue that
has been turned from inbound to outbound. The collide run now configures eight
idle inbound queues, lets each read its first line, turns four of them
outbound with a Q_CFG write that keeps their cursors, and sends outbound frames
on those four while the other four receive frames. A second round turns the
other half. The inbound frames then land in the wrong entries:

::

   [15750.50 ns] ERROR: write to 00007f00000074a1: byte 57, expected 53 (frame byte 0)

The second holds the completion unit's test that the second entry of a half
line has its last beat accepted. The combined status beat then goes out while
that beat still waits, and the count of accepted beats runs one ahead, so the
next entry's status also goes out early. The host port writes in order, but a
status beat that has waited eight cycles goes ahead of a buffer beat that the
port has not yet taken. The fabric model can now hold write-ready low for runs
of up to 16 cycles, and the small run ends with pairs of one-beat inbound
entries on eight queues under such stalls:

::

   [15566.50 ns] ERROR: queue 55 entry 49: status written after 0 of its 1 bytes

The first version of the new collide traffic (7e32f7d) lost the catch of a
control mutant that lets read-aheads rather than cursor reads write a note's
upper ring base bits, and the control draw fell to 18 of 20. The earlier catch
came late in the collide run, and the new traffic moved it. The turned queues' rings now lie above 2^56, each at its own
Q_BASE_HI, and the mutant's status beats go to the wrong address:

::

   [18050.50 ns] ERROR: write to 0000000010000fc0 (enables f000f000), where no inbound byte belongs

.. list-table:: Before and after
   :header-rows: 1

   * - Item
     - Before (10a527a)
     - After
   * - mutants, all modules
     - 25 of 30 (83.3%)
     - 27 of 30 (90.0%)
   * - mutants, control logic
     - 19 of 20 (95.0%)
     - 19 of 20 (95.0%)
   * - coverage, lines and branches
     - 98.52% and 97.73%
     - 98.58% and 98.04%
   * - sign-off bench time (rtl_simulation_s)
     - 6.3 s
     - 7.4 s
   * - tb/run.sh, 16 runs
     - pass
     - 16 pass in 10.6 s

The three other survivors of the draw over all modules stand as recorded
before: the spacing of the link error toggles, bit 63 of the state table's
write data, and the read enable of one inbound staging macro. The survivor
of the control draw, the AHB slave's load condition of the read data, is
unchanged as well. Gate-level simulation was not run on the new bench.
