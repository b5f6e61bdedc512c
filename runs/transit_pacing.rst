Outbound transit and the read pacing
====================================

These runs are ``tb/run.sh`` (seed 1 unless stated) on the RTL of commit
694e6c1 and on the RTL with the read pacing, both with the present bench, and
``signoff run signoff/qde.toml --only design,bench`` on the paced RTL. Every
run passes at both. Netlists, coverage and mutants were not run.

The old transit run paced the fabric model's returns to the link rate and
posted only 256-byte entries, which hid the queue in the outbound staging. The
run now takes 13 entry sizes from 1 to 4,096 bytes at byte offsets 0 to 31 in
each direction with the fabric unpaced, then the workload's traffic. The model
also times each beat from the last arrival among its bytes and the earlier
bytes of its frame, as the interface defines it, where it used to time it from
the first. That alone moves the old run from 12.11 to 10.11 ns outbound and
from 15.49 to 14.49 ns inbound.

The tag tracker issued an entry's reads as fast as tags and the 144 staging
rows allowed. The fabric returns 32 bytes a core cycle and the link sends 25,
so the later beats of a frame, and every frame behind it, waited in the
staging. Back-to-back 4,096-byte entries filled the staging and waited up to
134 ns. Reads are now issued against a credit that gains 25 bytes a core cycle
up to 64 bytes, and each read spends its link bytes.

.. list-table:: Largest transit by part of the transit run (ns)
   :header-rows: 1

   * - Part
     - 694e6c1 outbound
     - Paced outbound
     - Inbound (both)
   * - entries of 1 to 33 bytes
     - 11.31
     - 11.31
     - 15.49
   * - entries of 160 to 257 bytes
     - 55.23
     - 14.75
     - 14.49
   * - entries of 512 to 4,096 bytes
     - 134.31
     - 15.23
     - 14.49
   * - workload traffic
     - 24.71
     - 22.75
     - 14.57

Under the workload's traffic the pacing gains little. A monitor in a copy of
the bench (not committed) shows frames of 256 aligned bytes arriving in 8 core
cycles, one every 9 to 10 ns against 10.24 ns on the link, after the fabric
had held reads up to 22 ns past the 159 ns::

   DBG t=41705.97 q=24 len=256 beat=7 start=224 prefix=41686.50 transit=19.47
    41678.5 41679.5 41680.5 41681.5 41682.5 41683.5 41684.5 41685.5

A burst of 160 bytes kept more of the workload's rate (96.22 to 97.66% over
seeds 1 to 8) but gave 19.71 ns with back-to-back 512-byte entries, in a sweep
with the latency counted to the last beat. Bursts of 32, 64 and 96 bytes gave
about the same rates as each other. The transit run's sweep counts its latency
to the first beat, because with latency counted to the last beat the fabric
returns a one-beat tail read after the next frame's five-beat read, and the
sweep then gave up to 22.0 ns at a burst of 32 bytes. A sweep over 30
sizes from 1 to 4,096 bytes at a burst of 64 bytes, in a copy of the bench,
gave at most 15.55 ns (2,048 bytes), so the margin is about half a nanosecond.

.. list-table:: Outbound rate in percent, 694e6c1 against the paced RTL
   :header-rows: 1

   * - Run
     - 694e6c1
     - Paced
   * - workload, seeds 1 to 8
     - 97.06, 96.83, 97.47, 97.44, 97.38, 97.02, 96.96, 96.86
     - 96.32, 95.84, 96.74, 96.86, 96.16, 96.13, 95.81, 96.70
   * - aligned
     - 100.00
     - 99.90
   * - offset31
     - 98.46
     - 97.73
   * - size325
     - 92.29
     - 91.55
   * - queues18
     - 84.96
     - 84.19

The inbound rates of queues9_12 also fell, from 98.56 and 97.02% to 97.57 and
95.84%. The workload's inbound rate stays at 100% at seed 1. On the RTL of
dbc1dbf, which adds the fetcher, reset and error reporting changes, the
eight-seed workload run gives 96.32, 95.84, 96.74, 96.10, 96.16, 96.26, 95.81
and 95.58% outbound and queues18 gives 87.78% outbound, while the other rates
and every transit figure in this record are unchanged.

The sign-off's bench check passes its 18 items in 52 s. Its twelve runs take
8.7 s together, the transit run 1.8 s of it (0.6 s for the old run).

The transit run at seeds 1 to 8 on the paced RTL gives these figures, and the
sweep's outbound figure stays between 15.23 and 15.31 ns:

.. list-table:: Transit run over seeds, paced RTL (ns)
   :header-rows: 1

   * - Seed
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - outbound, workload traffic
     - 22.75
     - 23.47
     - 22.39
     - 21.91
     - 22.91
     - 23.79
     - 22.63
     - 21.19
   * - inbound, workload traffic
     - 14.57
     - 17.25
     - 14.57
     - 14.57
     - 14.57
     - 14.57
     - 16.65
     - 17.17

Before the pacing, seed 2 gives 16.33 ns inbound as well. A monitor of the
receive beats and write beats at seed 2 (not committed) shows the link layer
holding only 112 to 114 of its 128 receive credits for over 100 ns while the drain wrote
nine data beats, a status beat or a message for every 256-byte frame, one a
core cycle. The 14 rows queued in the inbound staging then drain only in the
write channel's spare cycles, and frame 1368's first beat arrived at 42,187.25
ns and was written at 42,204.50 ns.

Left open: outbound transit under the workload's traffic (22.75 ns), which the
engine cannot bound while the fabric returns late reads back to back; inbound
transit under the same traffic at other seeds than 1 (up to 17.25 ns); and the
rate lost to the pacing, about 0.7% of the workload's outbound rate.
