Abakan-QDE integration
======================

Abakan-QDE is the queued descriptor I/O engine of one channel link. The
processor carries eight of them, one for each channel link, and you place each
as a hard block named ``qde``. The block is 170.10 um wide and 255.15 um tall
in ASAP7, holds about 190,000 standard cells and ten SRAM macros, and runs its
core at 1.0 GHz. Its signals are routed on M2 to M7, and M8 and M9 carry its
power grid. What is seen at its ports and registers is given in the
Abakan-QDE interface document, which this guide does not repeat.

The figures in this guide come from the transit and rate pass (RTL of commit
fbb12c4, flow of commit 62a2edf), built from an empty build folder with
``make gds NUM_CORES=8``, and from its sign-off run, ``make signoff
NUM_CORES=8 SIGNOFF_CORES=12`` at commit 62a2edf. Its verdict is SIGNOFF OPEN, with only the outbound rate goal open.
The block is not signed off, and the misses that you inherit are listed at
the end of this guide.

The layout figures are of the RTL of fbb12c4. Main's RTL (commit 25da65b)
differs from it in two places that the interface document describes: the hold
on data returns drops ``hst_rsp_ready`` at the pins, where fbb12c4 held beats
inside after taking them in, and it lets a descriptor line read through a hold
after one refused cycle. The misses at the end of this guide are those of
main's RTL. Descriptor line reads use tags 32 to 47 in both.

Placing the block
-----------------

Each edge of the block serves one neighbour:

.. list-table:: Edges
   :header-rows: 1

   * - Edge
     - Neighbour
     - Pin layer
   * - west
     - the host memory fabric, whose fabric stop must abut this edge
     - M4
   * - east
     - the channel link layer
     - M4
   * - north
     - the AHB-Lite fabric
     - M5
   * - south
     - clocks, resets, scan and the clock controller selects
     - M5

Place the block unmirrored, so that these edges keep their sides. The host
port budget of 400 ps holds only because the fabric stop abuts the west edge,
so the host port must not be routed over any distance. The link port has
560 ps because the link layer sits beyond lane deskew.

The block obstructs M1 to M7 over its whole outline. Above it you can route
on M8 and M9 between its supply straps, which are pins of the abstract.

Pins
----

Every pin is a minimum-width shape on the block's edge. The tables below list
each port with its layer and the span of its bits along the edge, measured
from the lower left corner of the block. They are written from the final
database by ``scripts/pin_table.tcl``, here from that of the transit and
rate pass.

.. include:: integration_pins.rst

Power
-----

The supply pins are the block's own straps: eight vertical M9 straps of each
rail and, below them, twelve horizontal M8 straps of each rail, all 1.6 um wide
at a pitch of 21.6 um. Their positions are in the last table above. Your grid
connects to the M9 straps from above.

The static IR drop limit of the requirements is 3% per rail, and the drops of
the block and of your grid add. The sign-off run measured the block's own
drop with ideal supplies at its M9 pins, at the 153.6 mW that the workload run
draws at TT. Each register file macro is counted at 3 mW and each single-port
macro at 4 mW, their power at full rate.

.. list-table:: IR drop of the block
   :header-rows: 1

   * - Rail
     - Block's drop
     - Worst point
     - Left for your grid
   * - ``VDD``
     - 2.51% (17.59 mV)
     - an inbound staging register file, (109.2, 112.0) um
     - 0.49% (3.41 mV)
   * - ``VSS``
     - 2.03% (14.23 mV)
     - an outbound staging register file, (100.8, 111.6) um
     - 0.97% (6.77 mV)

Your grid must therefore hold the drop from the bumps to the block's M9 pins
within 3.41 mV on ``VDD`` and 6.77 mV on ``VSS`` for each of the eight blocks.
Note that eight blocks draw about 1.23 W together at this activity.

Clocks
------

Each functional clock enters on its own pin and passes through the block's
own clock controller, which sits at the root of its tree. Drive each pin
straight from its source and balance your tree to the block's insertion
delay, which the timing models give as their clock tree path arcs.

.. list-table:: Clocks
   :header-rows: 1

   * - Pin
     - Clock
     - Frequency
     - Source
     - Mean register arrival, SS / FF / TT (ps)
   * - ``core_pll_clk``
     - ``core_clk``
     - 1.0 GHz
     - core PLL
     - 299.8 / 210.6 / 240.4
   * - ``link_pll_clk``
     - ``link_clk``
     - 781.25 MHz
     - link PLL
     - 283.5 / 197.9 / 226.7
   * - ``ahb_hclk``
     - ``fab_clk``
     - 250 MHz
     - SoC fabric
     - 192.0 / 125.3 / 147.4
   * - ``scan_clk``
     - ``scan_clk``
     - 100 MHz, shift only
     - tester pin
     - 369.7 / 257.3 in shift

The three functional clocks are asynchronous to each other and to the scan
clock, and every crossing inside the block is synchronized. The arrivals are
the mean over each clock's registers in the timing of the sign-off run.
Setup uncertainty is 3% of each period and hold uncertainty 8 ps.

Resets
------

Each domain has its own active-low reset pin, asserted asynchronously and
released through a two-flop synchronizer in its own clock. A domain leaves
reset two rising edges of its clock after its pin rises.

.. list-table:: Resets
   :header-rows: 1

   * - Pin
     - Domain
     - Also resets outside the block
     - Ports while in reset
   * - ``core_rst_n``
     - core
     - the fabric stop
     - ``hst_rd_valid``, ``hst_wr_valid`` and ``hst_rsp_ready`` low
   * - ``link_rst_n``
     - link
     - the link layer
     - ``lnk_tx_valid`` and ``lnk_rx_credit`` low
   * - ``ahb_hresetn``
     - fabric
     - nothing
     - ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY

You can assert and release each reset alone, at any time and in any order.
Hold each reset pin low for at least 16 ns. The staging between the core and
link domains empties on both sides while either of them is in reset, and each
domain's logic then flushes as the interface document states under Resets.
After ``core_rst_n`` rises the core clears its queue table, which takes at
most 140 core cycles, so software must wait for STATUS.CORE_READY before it
uses a core register. Drive the fabric stop's reset from ``core_rst_n`` and
the link layer's reset from ``link_rst_n``, because the engine forgets its
reads in flight and its credits on the assumption that the other side of each
port is reset with it.

Test
----

In test mode the reset synchronizers are bypassed and the chains and
controllers take over the clocks. Change ``test_mode`` only while every
domain is in reset.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks that run
   * - func
     - 0
     - 0
     - ``core_clk``, ``link_clk`` and ``fab_clk``
   * - shift
     - 1
     - 1
     - ``scan_clk`` through every controller
   * - capture
     - 1
     - 0
     - one PLL clock, two pulses at full frequency

Sixteen chains run from ``scan_in`` to ``scan_out``, split by domain, and no
chain crosses a domain. The longest holds 2,274 registers. The scan flops
have only an inverted output, so a chain can return its pattern inverted. The
controllers' own flops and the reset synchronizers are off the chains.

A capture pattern runs as follows:

1. Shift the pattern in with ``test_mode`` and ``scan_en`` high and
   ``scan_clk`` pulsing at up to 100 MHz. The PLLs may keep running, because
   each controller holds its PLL gate shut while ``scan_en`` is high.
2. Set exactly one bit of ``occ_sel`` (bit 0 core, bit 1 link, bit 2
   fabric), so that one domain captures.
3. With ``scan_clk`` low, lower ``scan_en``. Keep it low, and ``scan_clk`` low,
   for at least eight cycles of the selected PLL clock (8 ns for the core,
   10.24 ns for the link and 32 ns for the fabric controller). The selected
   controller synchronizes the fall and gives exactly two pulses of its PLL
   clock, launch and capture, and the others stay low.
4. Raise ``scan_en`` and shift the result out.

The pulse simulation on the final netlist checks this sequence for each
controller, with the ``scan_en`` fall swept over 32 phases of the PLL period.
It gives exactly two full-width pulses in all 32 captures of each controller,
and no runt. The run records keep its report for the slew margin pass (Clock
controller pulses), with the same result.

Port budgets
------------

Each functional port has a flop next to its pin, and its budget counts from
the mean arrival of its clock at the block's registers (in shift, of
``scan_clk``). The scan and test pins count from the ``scan_clk`` pin edge.
Each budget is the time that your side may take, each way.

.. list-table:: Budgets by mode
   :header-rows: 1

   * - Ports
     - func
     - shift
     - capture
   * - ``hst_*``
     - 400 ps on ``core_clk``
     - 4 ns on ``scan_clk``
     - 400 ps on ``core_clk``
   * - ``lnk_*``
     - 560 ps on ``link_clk``
     - 4 ns on ``scan_clk``
     - 560 ps on ``link_clk``
   * - ``ahb_*``
     - 1.8 ns on ``fab_clk``
     - 4 ns on ``scan_clk``
     - 1.8 ns on ``fab_clk``
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - ``scan_en`` held at 0, ``scan_in`` static
     - 4 ns on ``scan_clk``
     - 4 ns on ``scan_clk``
   * - ``test_mode``, ``occ_sel``
     - static
     - 4 ns on ``scan_clk``
     - 4 ns on ``scan_clk``
   * - ``core_rst_n``, ``link_rst_n``, ``ahb_hresetn``
     - asynchronous, released within one period of the domain's clock, held low
       for at least 16 ns
     - as func
     - as func

Every ``-min`` budget is 0, so hold is checked against the same clock edge.
The hold of ``scan_en`` and ``test_mode`` is not checked, because the tester
changes them only with the clocks stopped. The mode SDC in the views gives
these budgets with the reference register that each clock's mean arrival
chose.

Views
-----

``make views`` builds every view in ``build/qde/views/`` from the final
database that the build folder holds, and then checks them. It never starts
the flow, so take in a new routed pass with ``make final`` and ``make gds``
first. One OpenROAD session writes each mode at one corner, because with
several corners loaded the fast model takes the slow clock-to-output.

.. list-table:: Views
   :header-rows: 1

   * - File
     - Contents
   * - ``qde.gds``
     - the layout, with the standard cells as instances. The SRAM macros
       have no layout in the kit and stay empty cells.
   * - ``qde.lef``
     - the abstract: signal pins on their edges and layers, the M8 and M9
       supply straps as pins, and obstructions on M1 to M7
   * - ``qde_MODE_CORNER.lib``
     - the latest timing model of a mode at a corner, for setup: func at
       SS, FF and TT, shift and capture at SS and FF
   * - ``qde_MODE_CORNER_min.lib``
     - the earliest timing model, for hold, read with ``read_liberty -min``
   * - ``qde.v``
     - the final netlist, without fill and tap cells
   * - ``qde_SS.spef``, ``qde_FF.spef``, ``qde_TT.spef``
     - the extracted wires. The kit has one set of extraction rules, so the
       three are one extraction.
   * - ``qde_func.sdc``, ``qde_shift.sdc``, ``qde_capture.sdc``
     - the constraints of each mode as the block was signed off, with every
       reference register named

The timing models are written by ``write_timing_model`` from the extracted
final database, with the mode's constraints but without the ports' driving
cell, which it would add to every arc. Each input carries its setup and hold
margin to its clock pin, with the block's clock insertion inside. Each output
carries its clock-to-output delay as a table over its load.

Note the following about the models:

- ``write_timing_model`` keeps one clock-to-output arc for each output, at
  the latest delay. The stage therefore shifts each output's tables so that
  they give the flat arrival at the stated load (4 fF on the host port and
  6 fF elsewhere), the latest in ``qde_MODE_CORNER.lib`` and the earliest in
  ``qde_MODE_CORNER_min.lib``. Away from the stated load the tables keep the
  slope of the driving cell.
- ``write_timing_model`` takes the capturing register's clock arrival off
  each input's setup margin, which suits a check that counts that arrival.
  The bounds of ``occ_sel``, of ``scan_in`` in capture and func, and of the
  three resets are maximum delays that ignore clock latency, so with the
  margins as written your top would read the arrival as extra slack, by the
  amounts that the table Difference before the raise gives below. The stage
  therefore raises each such setup margin to the flat data arrival plus setup
  time of the worst path under the bound. Time these pins with the maximum delays of the mode SDC, which
  ignore latency, and they give the flat slack of the block. A check that
  counts latency instead is pessimistic by the register's clock arrival.
- The models carry no on-chip variation. The flat timing of the block takes
  5% on cells and wires, and the models leave it out, so you must add the
  margin in the table below to your port checks.
- The clock controllers' clock gates hold their enable at a constant 1 in
  func and shift, where OpenSTA passes no edge through them. The stage sets
  the enables to don't care so that the registers behind them are clocked.
  If you time the flat netlist in OpenSTA with a mode SDC, you must do the
  same (``set_logic_dc`` on the ``ENA`` pin of the six ``ICGx4_ASAP7_75t_SL``
  cells), or most registers are left untimed.
- ``VDD`` and ``VSS`` appear in the models as plain input pins without
  timing arcs, not as supply pins.

How the views were checked
--------------------------

``make views`` runs ``scripts/check_views.sh``, which makes two checks and
fails if either fails.

The timing check reads the abstract and each model (latest and earliest)
with a top that holds one block, whose ports come from the netlist. It times
every port through the model and compares each port's setup and hold slack
with the flat timing of the final database at the same corner, with the same
clocks and with every port at zero delay from its clock. For each port with a
clock it also compares the setup and hold slack of each edge, rising and
falling, so that a model arc of the edge that does not set the port's worst
slack is checked too. An input that has no
clock in the mode (the resets, and the scan and test pins in func) gets a zero
delay without a clock, so that its maximum delays are compared too. Such an
input is timed on both sides only at the registers and outputs that it
reaches, because flat timing also ends its bound at gate inputs whose output
case analysis holds, where nothing is captured. The check lists those slacks
without judging them. The bar is 5 ps, under the 8 ps hold uncertainty of
every clock.

The GDS check reads the GDS in KLayout and compares its die area and extent
with the abstract's outline, and every label with its pin: each pin must have
a label of its name on its layer, inside the pin's shape, and a shape of the
same size on that layer, and each label must name a pin.

``scripts/test_check_views.sh`` expects the checks to fail on six damaged
views: a pin shifted by 1 um in the abstract, a label removed from the GDS, a
setup margin moved by 20 ps in a model, 20 ps taken off the setup margins of
``occ_sel[2]`` in the shift model at SS, the margins that
``write_timing_model`` gave ``scan_in[9]`` put back into the capture model at
SS, and a pin dropped from the abstract.

The results below come from ``make views NUM_CORES=3`` on the final database
of the transit and rate pass, with the views stage and checks of commit
62a2edf. It was run once, with its seven sessions one after another at three
threads each, and ``scripts/check_views.sh`` then checked all seven models
and the GDS. All eight checks passed, and the edge rows compared 1,453
clocked ports in func and 1,490 in shift and capture.

.. list-table:: Largest difference from flat timing (ps)
   :header-rows: 1

   * - Mode and corner
     - ``hst_*``
     - ``lnk_*``
     - ``ahb_*``
     - scan
     - test
     - resets
     - Result
   * - func, SS
     - 0.01
     - 0.01
     - 0.01
     - 0.00
     - none
     - 0.00
     - pass
   * - func, FF
     - 0.01
     - 0.01
     - 0.01
     - 0.00
     - none
     - 0.00
     - pass
   * - func, TT
     - 0.01
     - 0.01
     - 0.01
     - 0.00
     - none
     - 0.00
     - pass
   * - shift, SS
     - 0.01
     - 0.01
     - 0.01
     - 0.01
     - 0.01
     - 0.00
     - pass
   * - shift, FF
     - 0.01
     - 0.01
     - 0.01
     - 0.01
     - 0.00
     - 0.00
     - pass
   * - capture, SS
     - 0.01
     - 0.01
     - 0.01
     - 0.01
     - 0.01
     - 0.00
     - pass
   * - capture, FF
     - 0.01
     - 0.01
     - 0.01
     - 0.01
     - 0.00
     - 0.00
     - pass

The outputs agree to 0.01 ps because their tables were calibrated at the
stated load, so at that load the check confirms the calibration rather than
the model. Before calibration the outputs differed by up to 43.29 ps in func
at SS, 21.69 ps at FF and 29.30 ps at TT, each on ``ahb_hresp`` (hold of the
rising edge). In shift they differed by up to 45.70 ps at SS (``ahb_hresp``,
hold of the rising edge, with ``scan_out[6]`` next at 45.59 ps) and 24.77 ps
at FF (``scan_out[6]``, hold). The functional inputs were not calibrated, and their
margins agree with flat timing as written. In func ``occ_sel``, ``scan_en`` and
``test_mode`` reach no register, because ``test_mode`` is held at 0, so they
have no port check.

The setup margins raised for bounds that ignore clock latency (see the notes
on the models) agree by the same token, since they were set from flat timing.
Before the raise these inputs read more slack through the model than flat
timing by the clock arrival at the register that bounds them. Where two
resets tie to the hundredth of a picosecond, both are named.

.. list-table:: Difference before the raise (ps)
   :header-rows: 1

   * - Mode and corner
     - ``scan_in``
     - ``occ_sel``
     - resets
   * - func, SS
     - 289.74 (``scan_in[12]``)
     - none
     - 273.20 (``core_rst_n``, ``link_rst_n``)
   * - func, FF
     - 208.42 (``scan_in[0]``)
     - none
     - 192.77 (``link_rst_n``)
   * - func, TT
     - 235.34 (``scan_in[0]``)
     - none
     - 219.66 (``core_rst_n``, ``link_rst_n``)
   * - shift, SS
     - none
     - 185.31 (``occ_sel[2]``)
     - 340.79 (``core_rst_n``, ``link_rst_n``)
   * - shift, FF
     - none
     - 127.38 (``occ_sel[2]``)
     - 246.32 (``core_rst_n``)
   * - capture, SS
     - 289.74 (``scan_in[12]``)
     - 185.31 (``occ_sel[2]``)
     - 285.84 (``core_rst_n``, ``link_rst_n``)
   * - capture, FF
     - 208.42 (``scan_in[0]``)
     - 127.38 (``occ_sel[2]``)
     - 202.28 (``core_rst_n``)

In shift ``scan_in`` is captured by the scan clock, whose ordinary check the
model carries as written. The flat timing of ``occ_sel[2]`` in shift at SS
ends in the fabric controller. The model takes 185.31 ps of clock arrival off
its margin, while the timing of the sign-off run has the fabric clock reach the
controller's flops 207.9 to 208.0 ps after its pin. The cause of those 23 ps
has not been traced, and the raise removes them with the rest.

In func the bounds of ``occ_sel`` (1 ns) and ``ahb_hresetn`` (4 ns) also end
at gate inputs whose outputs ``test_mode`` holds, so no register sees the pins
through them. The bound of ``ahb_hresetn`` leaves 3,958.18 ps of flat slack at
SS, so its gate input lies 41.82 ps from the pin. The models have no arc for
these ends, and through a model your top reads the two bounds with up to
23.54 ps (``occ_sel[2]``) and 22.48 ps (``ahb_hresetn``) more slack than flat
timing. Nothing depends on those figures, and the check lists them without
judging them.

The models leave out on-chip variation. Take at least this much margin on
each port check that passes through them, which is the most that the 5%
derates took from any port's slack in flat timing:

.. list-table:: On-chip variation left out of the models (ps)
   :header-rows: 1

   * - Mode and corner
     - ``hst_*``
     - ``lnk_*``
     - ``ahb_*``
     - scan
     - test
     - resets
   * - func, SS
     - 36.8
     - 30.8
     - 26.3
     - 52.1
     - none
     - 8.8
   * - func, FF
     - 23.3
     - 18.0
     - 14.6
     - 23.5
     - none
     - 4.2
   * - func, TT
     - 27.7
     - 22.5
     - 18.4
     - 33.6
     - none
     - 5.8
   * - shift, SS
     - 39.5
     - 33.1
     - 30.1
     - 69.3
     - 16.7
     - 45.6
   * - shift, FF
     - 25.5
     - 19.8
     - 17.6
     - 36.1
     - 9.4
     - 26.2
   * - capture, SS
     - 36.8
     - 30.8
     - 26.3
     - 52.1
     - 16.7
     - 45.6
   * - capture, FF
     - 23.3
     - 18.0
     - 14.6
     - 23.5
     - 9.4
     - 26.2

Each mode SDC of the views can also be read back on the final database at
SS with ``scripts/check_view_sdc.tcl`` (for example ``QDE_BUILD=build/qde
QDE_MODE=func QDE_CORNER=SS openroad -no_init -exit
scripts/check_view_sdc.tcl``), outside ``make views``. On the database of
this pass each mode SDC gave the worst slack that sign-off timing reported,
to the hundredth of a picosecond.

.. list-table:: Mode SDC read back at SS
   :header-rows: 1

   * - Mode
     - Worst setup slack (ps)
     - Worst hold slack (ps)
     - Sign-off timing, setup and hold (ps)
   * - func
     - 3.73
     - 30.81
     - 3.73 and 30.81
   * - shift
     - 40.74
     - 30.81
     - 40.74 and 30.81
   * - capture
     - 3.73
     - 30.81
     - 3.73 and 30.81

The GDS check passed. The die area runs from (0, 0) to (170.1, 255.15) um,
as in the abstract, and each of the 1,499 pins (1,497 signal pins, ``VDD``
and ``VSS``) has its label and shape.

``scripts/test_check_views.sh`` caught all six damaged views on copies of the
views of this pass. The setup margin moved by 20 ps showed as a difference of
20.00 ps on ``hst_rd_ready`` in the func model at SS, and the lowered capture
select as 20.00 ps on ``occ_sel[2]``.

Listed misses
-------------

The misses below stand in the block's pending list. Their figures come from
the testbench on the RTL of the block, where each workload rate is the lowest
of seeds 1 to 8. Each affects you as the last column states.

.. list-table:: Misses
   :header-rows: 1
   :widths: 25 35 40

   * - Miss
     - Figure
     - What it means for you
   * - Outbound rate
     - 95.23% of full rate at 159 ns of read latency (95.23 to 96.06% over
       the seeds)
     - The engine sends a beat in about 95 of 100 link cycles at this latency.
       The host port takes one return beat per core cycle, and a read whose
       beats fall due while another read returns waits for it. The hold on
       data returns, which keeps outbound transit within 16 ns, adds to that
       wait, so in the workload the last beats came 167.14 ns after
       acceptance on average against the 159 ns applied. Full rate needs the
       last beat of each read within about 160.5 ns of its acceptance, that
       wait included.
   * - Five outbound queues at 150 ns (long5)
     - 99.46% of full rate with five outbound queues of 256-byte entries at
       random offsets and 150 ns of read latency
     - Its reads take 155 to 157 ns before any wait, and the hold on data
       returns pushes some of them past the 160.5 ns that 32 data tags
       allow.
   * - Five outbound queues at 60 ns (short5)
     - 99.94% of full rate with five outbound queues of 256-byte entries at
       random offsets and 60 ns of read latency
     - The hold refuses return beats at the pins, so after a release the
       first beat reaches the engine two cycles after the decision, and a
       descriptor line read presented during a hold loses a cycle. The
       mixed6 case (six queues, 256 to 1,024 bytes, 100 ns) gives 100.00%.

The inbound rate and outbound transit are no longer missed. The inbound rate
is 100.00% at every seed from 1 to 8, with sixteen descriptor tags. Outbound
transit is 15.31 ns at most in the transit run, 15.23 ns over entry sizes and
offsets and 14.91 to 15.31 ns in its workload part at seeds 1 to 8. Inbound
transit is 15.49 ns in the transit run and 14.57 ns in its workload part,
which has an interrupt on every entry.
All four are within the 16 ns of the channel protocol. The run records give
these figures with their runs in Outbound window trial (Figures of main and of
the attempt).

The project's own checks, the four-state checks of the RTL and of the final
netlist among them, passed inside the ``make signoff`` of this pass.
