MS6: make signoff from a fresh clone, release 1.2
=================================================

``make signoff RELEASE=1`` ran once, uninterrupted, on commit ``094c3ba`` in a fresh clone with
``build/`` linked to an empty folder. The clone stood beside the locked limits, so sign-off's lock
check compared the project's copies with them in every whole run (``signoff lock`` passed in the
clone before the run). The run rebuilt both levels from the RTL, ran the whole sign-off of each
level, of each level's power-virus ECO and of the counter clear change, each with ``--record``,
the power and drop runs of the three workloads before and after the ECO and of the sustained
workload after the change, the two release runs, every own check and the hand-off.

37 of its 38 steps passed. The partition ECO's release run failed: a CI run of ``27c4bf5`` had
been started in a clean clone of its own beside it and beside the top's sustained power run, and
the kernel's out-of-memory killer stopped a process of the release run 440 s in, after ``lvs``.
The CI run was then stopped. The same command (``signoff run signoff/hsr_partition_eco.toml
--release``, with the step's output folder) ran again in the same clone and build once the
recipe had reached its lighter own checks, beside the flat timing of the changed layouts, and
passed in 1,198 s (run RSPE11c). Nothing was rebuilt for it.

The layouts came out as in the working build: the DEFs of P11, T14, PE11, TE14 and CE1 and the
final netlists of P11 and T14 are equal byte for byte to those of the runs in the record of P11,
T14 and CE1, so every figure of those runs stands. The run names below end in ``c``.

Steps
-----

==========================  ==========================================  ==========================  =========
step                        what                                        result                       time (s)
==========================  ==========================================  ==========================  =========
partition-build             P11: synthesis to GDS and timing views      passed                            138
top-build                   T14: synthesis to GDS                       passed                            506
partition-signoff           SP11c, --record                             PASS, 28 checks                  1096
top-signoff                 ST14c, --record                             PASS, 29 checks                  2132
partition-virus             SPV11c, power and drop                      passed                            907
partition-four              SPF11c, power and drop                      passed                            970
partition-eco               PE11: power-virus ECO on P11                passed                             86
top-virus                   STV14c, power and drop                      passed                           1006
top-four                    STF14c, power and drop                      passed                           1026
top-eco                     TE14: power-virus ECO on T14                passed                            245
partition-eco-signoff       SPE11c, --record                            PASS, 29 checks                  1400
partition-eco-sustained     SPE11cW, power and drop                     passed                           1413
partition-eco-four          SPE11cF, power and drop                     passed                           1420
top-eco-signoff             STE14c, --record                            PASS, 30 checks                  2467
counter-eco                 CE1: counter clear change on TE14           passed                            161
top-eco-four                STE14cF, power and drop                     passed                            978
top-eco-sustained           STE14cW, power and drop                     passed                            993
counter-eco-signoff         SCE1c, --record                             PASS, 30 checks                  2599
partition-eco-release       --release on hsr_partition_eco: killed      **failed**: out of memory         440
counter-eco-sustained       SCE1cW, power and drop                      passed                           1150
counter-eco-release         RSCE1c, --release                           PASS, 31 checks                  2166
own-ir-eco                  own IR check, ECO layouts, 3 workloads      20 of 20 each                      41
ir-maps                     drop maps, 20 maps                          passed                             48
own-flat-timing-eco         flat timing, PE11 with TE14                 38 of 38                         1815
own-checks                  targets, flat timing and IR, base           87 of 87 items                   1874
counter-eco-bench           patched bench on the patched RTL            12 of 12 runs                      13
own-ir-counter              own IR check after the change               20 of 20                           17
own-flat-timing-counter     flat timing, PE11 with CE1                  38 of 38                         1963
own-checks-selftest         own checks' self-test                       passed                             13
floorplan-check             floorplan check                             passed                             10
scan-partition              scan shift, P11                             passed                              4
scan-partition-eco          scan shift, PE11                            passed                              4
scan-top-eco                scan shift, TE14                            passed                             20
scan-top                    scan shift, T14                             passed                             20
scan-top-counter-eco        scan shift, CE1                             34 of 34                           18
counter-eco-locked-bench    locked bench on CE1's netlist               12 of 12 runs                     109
reset-xcheck                reset X check                               passed                              1
handoff                     hand-off of CE1 and PE11                    31 files                          100
==========================  ==========================================  ==========================  =========

The whole run took 5 h 38 min on 15 cores and 47 GB, from 22:12 to 03:50 UTC. Steps on one line
of the recipe ran side by side; the top's whole sign-offs and the release run of the counter clear
change ran alone.

Verdicts and lock
-----------------

=================================  ===============================================================
run                                result
=================================  ===============================================================
SP11c, ``hsr_partition``           **SIGNOFF PASS**, 28 checks passed; lock passed; record wrote
                                   20 figures
ST14c, ``hsr_top``                 **SIGNOFF PASS**, 29 checks passed; lock and levels passed
SPE11c, ``hsr_partition_eco``      **SIGNOFF PASS**, 29 checks passed; lock passed
STE14c, ``hsr_top_eco``            **SIGNOFF PASS**, 30 checks passed; lock and levels passed
SCE1c, ``hsr_top_counter_eco``     **SIGNOFF PASS**, 30 checks passed; lock, levels, equiv and
                                   frozen passed
RSPE11c, ``--release``             **SIGNOFF PASS**, 30 checks; lock passed, record 22 of 22
                                   (second attempt, as above)
RSCE1c, ``--release``              **SIGNOFF PASS**, 31 checks; lock passed, record 23 of 23
=================================  ===============================================================

Each recorded run counts ``record`` as not applicable, since it writes the figures rather than
comparing them. The release runs compared their figures with those records. The status lines of
every whole run are in ``runs/signoff/``; ``runs/signoff.csv`` is the file that this run wrote.

Figures
-------

Timing, clocks and power (sign-off, MS6):

============================  ===========  ===========  ===========  ===========  ===========
figure                        SP11c        SPE11c       ST14c        STE14c       SCE1c
============================  ===========  ===========  ===========  ===========  ===========
setup WNS, every mode         +53.1 ps     +53.1 ps     +53.3 ps     +31.5 ps     +31.7 ps
hold WNS, every mode          +3.4 ps      +3.5 ps      +9.2 ps      +5.0 ps      +5.0 ps
clk mean arrival, SS          176.1 ps     176.2 ps     459.0 ps     459.5 ps     459.5 ps
power, own workload           32.2 mW      49.1 mW      277.7 mW     412.2 mW     412.2 mW
frozen: added, resized,       --           0, 0, 5      --           4, 0, 39     0, 0, 0
moved
nets rerouted                 --           1,077        --           1,957        34
============================  ===========  ===========  ===========  ===========  ===========

The base runs use the sustained workload and the ECO runs the virus. Drop per rail, each run's
worst point (sign-off ``ir``):

==================================  ==========================  ===============================
run                                 VDD                         VSS
==================================  ==========================  ===============================
SP11c (sustained)                   0.54%                       0.34%
SPV11c, partition virus             0.54%                       0.58%
SPF11c, four partitions             0.54%                       0.36%
SPE11c (virus, after the ECO)       0.54%                       0.48%
SPE11cW, SPE11cF                    0.54%, 0.54%                0.34%, 0.36%
ST14c, top's own cells              1.06%                       1.07%
STV14c, STF14c                      1.24%, 1.08%                1.21%, 1.08%
STE14c (virus, after the ECO)       1.00%                       0.97%
STE14cW, STE14cF                    0.91%, 0.94%                0.93%, 0.95%
SCE1c (virus), SCE1cW               1.00%, 0.91%                0.97%, 0.93%
==================================  ==========================  ===============================

Powers in these runs: partition virus 49.1 mW and four partitions 35.1 mW (SPV11c, SPF11c); top
virus 411.8 mW and four partitions 301.0 mW before the ECO (STV14c, STF14c), 301.1 mW after it
(STE14cF); 277.7 mW on the sustained workload after the counter clear change (SCE1cW).

Own checks
----------

* Layout targets (``own-checks``): 9 of 9, as in the record of P11, T14 and CE1 (partition
  utilization 54.0%, spares 0.98% and 1.29%, largest register-to-cluster distances 29.2 and 35.0
  um).
* Flat timing, 38 of 38 items on each pair, every mode at SS and FF, on sign-off's parasitics of
  the runs named:

  ================================  ==================  ==================  ==================
  figure                            P11 with T14        PE11 with TE14      PE11 with CE1
                                    (SP11c, ST14c)      (SPE11c, STE14c)    (SPE11c, SCE1c)
  ================================  ==================  ==================  ==================
  setup, func, SS and FF            +53.1, +244.2 ps    +50.5, +244.7 ps    +53.1, +244.5 ps
  setup, scan_shift, SS and FF      +116.5, +538.9 ps   +113.0, +535.8 ps   +110.1, +533.3 ps
  hold, every mode, SS and FF       +27.3, +3.4 ps      +28.0, +3.5 ps      +28.0, +3.5 ps
  skew, SS and FF                   52.1, 41.0 ps       55.4, 44.6 ps       55.4, 44.6 ps
  spare flops clocked               298                 298                 298
  ================================  ==================  ==================  ==================

  In the working build the hand-off pair read PE11 through an extraction of its own, since that
  build's partition sign-off had read another DEF, and gave +56.7 ps setup and +5.0 ps hold at
  FF; MS6 reads sign-off's parasitics of SPE11c, and these are the figures that stand.
* Own IR check: 20 of 20 items on each workload run: sustained and four partitions on the base,
  all three workloads after the ECO, the virus and the sustained workload after the change. The
  worst partition copy with the partition's own drop is ``u_partition_7`` on VDD: 0.97% sustained
  (1.21% at 1.25 times), 1.00% with four partitions and 1.19% with the virus after the ECO and
  the change (1.48% at 1.25 times), against 2.4%.
* Scan shift on the final netlists: every chain of P11, PE11, T14, TE14 and CE1 passes; the top's
  32 chains are 3,366 or 3,367 cells long, and its 42 spare flops are off the chains with D, SI and
  SE tied.
* Benches: the patched bench passes 12 of 12 runs on the patched RTL, and the locked bench 12 of
  12 on CE1's netlist with PE11's.
* The own checks' self-test, the floorplan check and the reset X check pass; the hand-off of CE1
  and PE11 holds 31 files in ``build/handoff``.

Release runs
------------

Both release runs compared their figures with the records that this run had just written into
``runs/signoff.csv`` (``record``: 22 items for ``hsr_partition_eco``, 23 for
``hsr_top_counter_eco``) and passed every check, with the lock compared:

* RSPE11c, ``signoff/hsr_partition_eco.toml``: **SIGNOFF PASS**, 30 checks, 1,198 s (the second
  attempt; the first was stopped by the out-of-memory killer);
* RSCE1c, the generated ``hsr_top_counter_eco`` configuration with SPE11c's partition power:
  **SIGNOFF PASS**, 31 checks, 2,166 s.

Their status lines are in ``runs/signoff/hsr_partition_eco_release.txt`` and
``runs/signoff/hsr_top_counter_eco_release.txt``.
