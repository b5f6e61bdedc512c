Write channel
=============

These runs compare the RTL of commit bbff387 with that of commit 0a0bcc6,
which holds first-half status words for their partners, gives inbound data
beats the write channel first and spaces interrupt messages 128 cycles apart.
Every top-level run named below passes at 0a0bcc6, and so do all eight unit
benches (``bash tests/unit/run.sh``).

At bbff387 the write arbiter alternated between inbound data and the
completion unit, and a first-half status word waited at most 16 cycles for
its partner at the head of its queue of records. With eight queues each way
served in turn, the two entries of a half line complete about eight frames
apart, so nearly every status word went out in a beat of its own, and each
of those beats could take a cycle from the drain. The drain lost 21% of the
workload's window to the write channel.

The completion unit now sets a first-half word aside in a table of 16 held
words without a write beat, lets other queues go past it, and writes it with
its partner. A held word goes alone after 128 cycles, or when its queue's
next entry is not its partner. The arbiter takes a completion beat only when
no data beat waits or after the completion beat has waited eight cycles.

::

   workload: 640 frames sent, 640 frames received (0 dropped), 1280 status words, 72 interrupt messages
   workload: 1600 reads, 6375 return beats, 6473 write beats
   FIGURE inbound_rate_pct 76.22

.. list-table:: FIGURE lines of ``tb/run.sh`` (seed 1)
   :header-rows: 1

   * - Figure
     - bbff387
     - 0a0bcc6
   * - outbound_rate_pct
     - 89.70
     - 89.09
   * - inbound_rate_pct
     - 71.90
     - 76.22
   * - aligned_outbound_rate_pct
     - 90.59
     - 90.50
   * - offset31_outbound_rate_pct
     - 89.70
     - 89.66
   * - offset31_inbound_rate_pct
     - 76.61
     - 82.21
   * - outbound_transit_ns
     - 12.07
     - 12.07
   * - inbound_transit_ns
     - 15.49
     - 15.49

The split of the workload's write beats was counted by a monitor bound to the
host port's write register, in a build outside the repository with the same
sources and bench. Status beats fell from 1,243 (37 of them combined) to 664
(616 combined), and messages from 137 to 72.

The workload with seeds 2, 3 and 4 on the same monitor builds gives these
rates. The inbound gain holds for every seed. The outbound rate moves by 0.4
points at most, and no outbound entry waited for room in the completion
unit (its dispatch queue held at most 21 of 32 entries).

.. list-table:: Workload rates with other seeds
   :header-rows: 1

   * - Seed
     - Outbound, bbff387
     - Outbound, 0a0bcc6
     - Inbound, bbff387
     - Inbound, 0a0bcc6
   * - 2
     - 89.41
     - 89.38
     - 67.58
     - 76.29
   * - 3
     - 89.50
     - 89.34
     - 71.62
     - 75.26
   * - 4
     - 89.70
     - 89.66
     - 71.39
     - 76.00

The held words cost area. Single-unit mappings (Yosys with ``read_slang``,
``synth -flatten``, ``dfflibmap`` and ``abc`` against the RVT slow libraries)
give these figures. The completion unit grows by about 1,200 um2, mostly in
the 16 slots of about 90 flops each, their comparators against both record
heads and the mux of the leaving word. That is about 7% of the frozen RTL's
17,900 um2 of cells, so it raises the frozen outline's utilization from 52.7%
to about 55%.

.. list-table:: Single-unit mappings
   :header-rows: 1

   * - Unit
     - bbff387
     - 0a0bcc6
   * - ``qde_completion``
     - 15,626 cells, 2,156 um2
     - 25,634 cells, 3,364 um2
   * - ``qde_host_port``
     - 9,085 cells, 1,192 um2
     - 9,002 cells, 1,187 um2

What remains of the inbound shortfall is mainly the descriptor line waits.
The drain trace that measured them was not repeated on 0a0bcc6. Synthesis of
the whole design, placement and timing of the new RTL were not run, so the
depth of the head comparison against the held words, which feeds the pick
decision in the same cycle, is not known. The four-state reset simulation
(``scripts/four_state.sh`` on the RTL of 0a0bcc6) passes, with 10,097 control
output samples checked.

``signoff run signoff/qde.toml --only design,bench,coverage`` passes on the
RTL of 0a0bcc6. The mutant check (``--only mutants``) catches 25 of the 30
mutants of its first draw, one short of its bar, where the RTL of 313983e
gives 26. The new survivor is ``in_done_count >= 4'd2`` stuck at 1 in the
completion unit, which the random run caught before. A complete first-half
inbound record is now set aside at once, so its partner's record rarely
stands behind it, and the early status word that the mutant allows still
follows its entry's last beat through the in-order write register. The miss
is listed as pending, and no run that catches it has been found. With that
row the same check ends OPEN.

::

   FAIL  mutants      1 of 2 items passed, 603 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           note: survivor 6 (all): rtl/qde_completion.sv:301: 'in_done_count >= 4'd2' stuck at 1, in the logic of u_completion.in_second_done
