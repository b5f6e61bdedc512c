Data tag trial
==============

The tag tracker hands out 32 data tags (``hst_rd_tag`` 0 to 31) and 16
descriptor line tags (32 to 47). On main at 8d4ca3b the workload gives 95.33%
outbound at the lowest of seeds 1 to 8, and the pending row puts that down to
the tags. This trial measured whether more data tags in flight bring the
outbound rate to 100% while outbound transit stays within 16 ns.

Every figure below comes from ``QDE_TB_FOLDER=build/tb_NAME tb/run.sh
workload transit aligned offset31 queues18 ecc collide random reset_core
reset_link``, run on a clean copy of the named commit of branch trial-tags
(``git archive``), with the bench of that commit. The workload runs seeds 1
to 8 and gives the lowest rate of each direction. Netlists, coverage, mutants,
the layout and the sign-off were not run.

Cause
-----

The fabric model returns one read at a time, one beat a cycle, and the
workload needs about 0.97 beats a cycle at full rate (8.97 data beats for a
256-byte entry at a random offset per 10.24 ns, and one two-beat line per
four entries each way). On main the reads wait for a tag, but the return port
is already nearly full. With 48 tags and 176 rows a beat is presented in
every cycle of the window, and the engine refuses about 6% of them (under 2%
without the hold). The testbench lines below count both inside the rate
window (see What was changed)::

   555f769 (32 tags, as main), seed 6:
   window: data read waited 3255 core cycles (port 0, tag 3255, rows 297, pacing 0), none split 0
   window: 3731 return beats taken, 254 cycles with a beat refused
   512e712 (48 tags, 176 rows), seed 1:
   window: data read waited 3247 core cycles (port 0, tag 0, rows 3247, pacing 0), none split 0
   window: 3777 return beats taken, 223 cycles with a beat refused
   c8e7833 (48 tags, 176 rows, no hold), seed 1:
   window: data read waited 3219 core cycles (port 0, tag 0, rows 0, pacing 3219), none split 0
   window: 3892 return beats taken, 63 cycles with a beat refused

Taken and refused beats add up to the 4,000 cycles of the window once the
tags no longer limit, so the fabric has a beat due in every cycle. A refused
cycle is lost to the port, which then carries about 94% of the cycles
against the 97% that full rate needs. More tags or rows only lengthen the
queue at the fabric. The mean read latency rises from 166.70 ns (32 tags)
to 170.99 ns (48 tags, 144 rows) and 209.55 ns (48 tags, 176 rows), and the
reads then wait for staging rows instead of tags. The outbound rate moves
from 95.33% to 95.39% and 96.00%.

Without the hold the port stays below full, the reads wait only for the
pacing, and the workload reaches 100.00% at seven seeds and 99.94% at the
eighth, with at most 38 data tags out. Outbound transit then reaches 46.55
ns, against the limit of 16 ns, because nothing bounds the queue in the
staging. Without the hold at 144 rows the reads wait for rows (97.02%), and
with 32 tags they wait for tags and rows (96.96%). Without the pacing the
rate does not rise (95.71% against 96.00%). With 40 tags, 160 rows and no
hold (f90f263) the workload gives 100.00% at every seed, with outbound transit
at 39.75 ns. Full rate at 159 ns therefore needs about 38 data tags in
flight, about 160 staging rows, and a bound on outbound transit that refuses
no return cycle while the fabric has a beat due. More data tags alone do not
reach it.

What was changed
----------------

The tracker's busy, discard and allocation vectors, its return decode and the
fill's tag now follow ``NUM_TAGS`` and a new ``DATA_TAG_BITS``. The descriptor
line tags moved to 48 to 63 (``DESC_TAG_BASE`` = 48), so the data tags stay
contiguous from 0, and the hold on data returns lets line beats pass by their
tag range instead of bit 5. The host port's line skid keeps working because
the line tags are still in the upper half. The testbench takes its tag table
from its package (``DATA_TAGS``, ``LINE_TAG_FIRST``, ``LINE_TAGS``), so the
fabric model's range check and every data or line test follow it.

For diagnosis the testbench counts, inside each rate window, the core cycles
in which the tracker's next data read waits to issue, with the cause read from
the tracker (read register, tag, staging rows, pacing), and the cycles in
which the fabric presents a return beat that ``hst_rsp_ready`` refuses. No
check depends on these counts.

At 176 staging rows the first build (a1b420a) sent wrong frame bytes::

   ERROR: lnk_tx queue 25 frame byte 0 sent before its read returned

The fill decodes a bank row as one of eight low and one of nine high selects,
which reaches 72 bank rows (144 staging rows) only. From 512e712 the number
of high selects follows ``BANK_GROUPS``. This is the only place found that
does not follow ``OUT_STAGE_ROWS``.

Results
-------

.. list-table:: Workload at seeds 1 to 8 (lowest) and transit at seed 1
   :header-rows: 1

   * - Commit
     - Data tags, rows, hold, pacing
     - Outbound
     - Inbound
     - Mean latency
     - Most tags out
     - Reads wait for
     - Transit out / in
   * - 8d4ca3b (main)
     - 32, 144, 13 rows, on
     - 95.33%
     - 100.00%
     - 166.70 ns
     - not counted
     - not counted
     - 15.23 / 15.49 ns
   * - 555f769
     - 32, 144, 13 rows, on
     - 95.33%
     - 100.00%
     - 166.70 ns
     - 32
     - tags
     - 15.23 / 15.49 ns
   * - e1fa04b
     - 40, 144, 13 rows, on
     - 95.39%
     - 100.00%
     - 170.99 ns
     - 35
     - not counted
     - 15.23 / 15.49 ns
   * - e88fd99
     - 48, 144, 13 rows, on
     - 95.39%
     - 100.00%
     - 170.99 ns
     - 35
     - rows
     - 15.23 / 15.49 ns
   * - 512e712
     - 48, 176, 13 rows, on
     - 96.00%
     - 100.00%
     - 209.55 ns
     - 43
     - rows
     - 15.75 / 15.49 ns
   * - 0bb65d5
     - 48, 176, 13 rows, off
     - 95.71%
     - 100.00%
     - 210.62 ns
     - 43
     - rows
     - 15.23 / 15.49 ns
   * - 27cc0ca
     - 48, 144, none, on
     - 97.02%
     - 100.00%
     - 164.97 ns
     - 35
     - rows
     - 33.23 / 15.49 ns
   * - c8e7833
     - 48, 176, none, on
     - 99.94%
     - 100.00%
     - 167.32 ns
     - 38
     - pacing
     - 46.55 / 15.49 ns
   * - 91a2ff7
     - 40, 176, none, on
     - 99.94%
     - 100.00%
     - 167.32 ns
     - 38
     - pacing
     - 46.55 / 15.49 ns
   * - f90f263
     - 40, 160, none, on
     - 100.00%
     - 100.00%
     - 166.51 ns
     - 37
     - rows, pacing
     - 39.75 / 15.49 ns
   * - edffa3a
     - 32, 144, none, on
     - 96.96%
     - 100.00%
     - 164.43 ns
     - 32
     - tags, rows
     - 33.23 / 15.49 ns

Mean latency is the workload's ``read_latency_mean_ns`` figure, to the last
beat over all reads of the eight seeds, and the waits are the cause counted
in most of the window's waiting cycles.

The 32-tag run in the new tag layout (555f769) repeats every figure of main,
seed by seed, so the layout itself changes nothing. 69486eb, which has the
RTL of e88fd99 without the counts, gives the same figures, and so does
953e85f, the head of the branch (40 tags, 144 rows, the RTL of e1fa04b with
the counts), where the reads wait for rows. More tags also
cost the mixed6 case of the aligned run its full rate (99.42% at 40 and 48
tags against 100.00% at 32).

.. list-table:: Other runs
   :header-rows: 1

   * - Commit
     - aligned (mixed6, short5, long5)
     - offset31 out / in
     - queues18 out / in
     - reset_link
   * - 8d4ca3b
     - fails, long5 99.55%
     - 96.99 / 100.00%
     - 93.70 / 90.59%
     - passes
   * - 555f769
     - fails, long5 99.55%
     - 96.99 / 100.00%
     - 93.70 / 90.59%
     - passes
   * - e1fa04b, e88fd99
     - fails, mixed6 99.42%, long5 99.52%
     - 96.99 / 100.00%
     - 92.54 / 90.46%
     - fails
   * - 512e712
     - fails, short5 99.87%, long5 99.58%
     - 97.73 / 100.00%
     - 90.24 / 90.88%
     - fails
   * - 0bb65d5
     - fails, short5 97.73%, long5 99.52%
     - 97.25 / 100.00%
     - 88.19 / 89.25%
     - fails
   * - 27cc0ca
     - fails, mixed6 99.71%, long5 96.80%
     - 98.34 / 100.00%
     - 92.26 / 90.66%
     - fails
   * - c8e7833
     - fails, mixed6 99.87%, long5 96.80%
     - 100.00 / 100.00%
     - 93.12 / 90.78%
     - fails
   * - 91a2ff7
     - fails, mixed6 99.87%, long5 96.80%
     - 100.00 / 100.00%
     - 94.82 / 90.53%
     - fails
   * - f90f263
     - fails, mixed6 99.87%, long5 96.80%
     - 100.00 / 100.00%
     - 93.73 / 91.07%
     - fails
   * - edffa3a
     - fails, mixed6 99.71%, long5 96.80%
     - 98.34 / 100.00%
     - 95.20 / 90.69%
     - passes

The aligned case ``aligned`` itself gives 100.00% in every trial. Without
the hold the long5 case falls to 96.80%, so the runs that reach full rate in
the workload still fail the aligned run, and they leave queues18 between
93.12% and 94.82% outbound. The runs ecc, collide, random and reset_core pass
in every trial. reset_link fails in every trial with more than 32 data
tags::

   ERROR: no outbound entry was accepted while all 48 data tags were out

It resets the link only once every data tag is out, and the staging rows stop
the tracker near 35 tags (up to 43 at 176 rows), so the case it was written
for, a read split off a dispatched entry that waits for a tag, never comes.
The further errors of some of these runs (no frame sent after the reset, no
entry sent in the 20 ns before it) follow from the reset coming at the
deadline instead. The
case needs a new trigger before more tags can be kept.

The tag tracker's unit bench (``tests/unit/run.sh qde_tag_tracker_tb``, seeds
1 to 3) passes on 8d4ca3b and fails on f2faed5 (48 tags, 144 rows) for the
same reason. Its random phase never gets every tag out twice, its reuse phase
never finds all tags busy, and no read waits for a tag::

   ERROR 15352: data tag 41 used 0 times
   ERROR 19144: freed tags are not reused at once
   ERROR 22196: no read waited for a tag

On 953e85f (40 tags) it fails at every seed on ``no read waited for a tag``
and at one seed on tags 37 to 39 used once. The fill's unit bench
(``tests/unit/run.sh qde_out_fill_tb``, seeds 1 to 6) passes on f2faed5.

Timing
------

On the placed design of 7e6ddde the worst core path starts at
``u_tags.tag_busy[0]``, passes the all-busy test (four OR5 gates), the issue
and pop decisions, and ends at ``obq_interrupt`` with -4.9 ps of slack.
That test widens from 32 to 40 or 48 inputs. The tag tracker alone was
synthesized with Yosys (slang front end, ``synth -flatten``, ABC with the
flow's ``abc_speed.script``, RVT cells at SS) and timed with OpenSTA at 1.0
GHz without wires or clock tree. The paths from the busy flags differ by 11
to 38 ps between main and 555f769, whose logic is nearly equal, and come out
shorter at 48 tags than at 32. The mapping moves them more than the change
looked for, so the allocation logic was also synthesized alone, from flops to
flops (all-busy test, and the index of the lowest free tag).

.. list-table:: Tag tracker synthesis, no layout
   :header-rows: 1

   * - Data tags (commit)
     - Tracker cells
     - Tracker flops
     - Area
     - All-busy test alone
     - Tag index alone
   * - 32 (8d4ca3b)
     - 12,811
     - 2,442
     - 1,607 um2
     - not run
     - not run
   * - 32 (555f769)
     - 12,571
     - 2,442
     - 1,600 um2
     - 378 ps, 4 levels
     - 462 ps, 6 levels
   * - 40 (e1fa04b)
     - 13,840
     - 2,653
     - 1,740 um2
     - 383 ps, 6 levels
     - 417 ps, 6 levels
   * - 48 (69486eb)
     - 14,918
     - 2,861
     - 1,877 um2
     - 439 ps, 6 levels
     - 487 ps, 8 levels

The all-busy test, which is on the worst path, grows by one or two levels,
about 5 ps at 40 tags and 60 ps at 48 in this mapping. Against -4.9 ps of
slack either count fails the core path unless the test leaves it. The 176
staging rows add 32 flop rows of 256 bits, about twice the 16 rows that added
4,651 flops, and were measured for their effect on the rate only.

Not run
-------

The unit benches other than those of the tag tracker and the fill, the
unit benches at 176 rows, the netlists, coverage, mutants, the sign-off and
any layout. The trial commits 4d3bea2 and 49471d5 (no hold and no pacing at 176
rows before the fill's decode was sized) were stopped before their runs.

What a mend needs
-----------------

- The interface's tag table (``hst_rd_tag``: data reads 0 to NUM_TAGS-1,
  descriptor line reads 48 to 63), the descriptor line tag range in the
  memory-fabric protocol, and the tag count in the cases below full rate.
- The specification's data tag and staging budgets (NUM_TAGS is 32, 144 rows,
  163.84 ns), its return port and read latency text, and the measured rates.
- Every place that sizes tag state: ``NUM_TAGS``, ``DATA_TAG_BITS`` and
  ``DESC_TAG_BASE`` in the package; the tracker's busy, discard and
  allocation vectors, tag arrays, return decode, ``drd_tag``, ``ret_tag`` and
  the hold's line-beat test; the fill's ``ret_tag``, ``checked_tag`` and
  ``carry_tag``; the top-level ``ret_tag``; the host port's line skid, which
  keeps five bits and needs the line tags in 32 to 63.
- The fabric model's range check and its data or line tests, the model's line
  test, ``data_tags_out``, and the reset_link case with its trigger.
- The unit benches: the tag tracker bench (line tag range, ``ret_tag``, its
  check that every tag is out at once) and the fill bench (``ret_tag`` of
  five bits, its own 32-tag limit).
- The fill's bank row decode where the staging grows beyond 144 rows.
- A bound on outbound transit that refuses no return cycle while the fabric
  has a beat due, since the hold at 13 rows costs about 6% of the return
  port, and the all-busy test moved off the core path (for example a flop
  set from a count of busy tags).
