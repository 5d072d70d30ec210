Runs
====

One row per layout run that decided something, and one per whole sign-off run. ``signoff.csv``
holds the figures of the last recorded sign-off run of each level, and ``signoff/`` a short excerpt
of its report. Slacks are at the slow corner (SS, 0.63 V, 100 C)
with 5% derates and 30 ps setup uncertainty; before the clock tree they use ideal clocks. Area is
the standard-cell area with taps; utilization counts the macros too. A run's record, where it has
one, gives the paths, the cause and what followed.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells (no taps)
     - area (um2)
     - record
   * - P1
     - partition
     - detailed placement, 243 x 87.48 um
     - +71.4 (func, mbist)
     - 0
     - -12.8
     - not run
     - not run
     - 38,008
     - 7,592 (64.6% utilization)
     - `P1 <p1_partition_first_placement.rst>`_
   * - T1
     - top
     - detailed placement, 1,007.6 x 213.0 um
     - +56.2 (func, mbist)
     - 0
     - +34.6
     - not run
     - not run
     - 35,289
     - 5,824 own cells
     - `T1 <t1_top_first_placement.rst>`_
   * - P2
     - partition
     - final, 279.07 x 96.12 um, BUCKETS 12
     - +45.9
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 38,088
     - 7,543 (51.0% utilization)
     - `P2, P3 <p2_p3_partition_buckets_outline.rst>`_
   * - P3
     - partition
     - final, 272.05 x 93.42 um, BUCKETS 12
     - +54.4
     - 0
     - +2.8 (FF)
     - 0
     - 0
     - 37,844
     - 7,490 (53.6% utilization)
     - `P2, P3 <p2_p3_partition_buckets_outline.rst>`_
   * - P4
     - partition
     - final, M5 straps 0.216 um every 5.4 um, hold margin 10 ps
     - +36.8
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 39,940
     - 7,660 (54.3% utilization)
     - `P4 <p4_partition_grid_hold.rst>`_
   * - P5
     - partition
     - final, signal routing M2 to M6
     - +60.8
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - see P4
     - 54.2% utilization
     - `P5 <p5_partition_m1_patches.rst>`_
   * - SP1
     - partition
     - whole sign-off on P5, commit ``8467488``: SIGNOFF PASS, 27 checks
     - +66.4 (all modes and corners)
     - 0
     - +8.5
     - 0
     - 0 (56 windows)
     - 39,733
     - 7,555 (54.2% utilization)
     - `excerpt <signoff/hsr_partition.txt>`_
   * - T4
     - top
     - final with ECO, 1,123.5 x 224.9 um
     - +39.3 (func, SS)
     - 0
     - +3.6 (FF)
     - 0
     - 0
     - 38,274
     - 6,132 own cells
     - `T2 to T4 <t2_t4_top_route_eco.rst>`_
   * - ST1
     - top
     - whole sign-off on T4, commit ``0ae481b``: SIGNOFF FAIL (lvs, gatesim, ir)
     - +32.4 (sign-off)
     - 0
     - +3.5 (FF)
     - 0
     - see record
     - 38,165
     - 6,132 own cells
     - `ST1 <st1_top_first_signoff.rst>`_
   * - P6
     - partition
     - final, reset stage cleared asynchronously, supply pins in 5.4 um pieces
     - +49.4
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 40,971
     - 7,629 (54.5% utilization)
     - `T5 to T7 <t5_t7_top_grid_reset.rst>`_
   * - SP2
     - partition
     - whole sign-off on P6, commit ``ee2e789``: SIGNOFF PASS, 27 checks
     - +62.0 (all modes and corners)
     - 0
     - +7.5
     - 0
     - 0 (56 windows)
     - 40,971
     - 7,629 (54.5% utilization)
     - `excerpt <signoff/hsr_partition.txt>`_
   * - T5
     - top
     - final on P6, grid of M8 2.0 um and M9 2.0 um, M6 every 6.48 um
     - +37.4
     - 0
     - +0.2 (FF)
     - 0
     - 0
     - 40,639
     - see record
     - `T5 to T7 <t5_t7_top_grid_reset.rst>`_
   * - ST2
     - top
     - whole sign-off on T5, stopped after 13 checks: gatesim open (12 of 24), ir 0.68% and 0.76%
     - slack check passed (72 of 72)
     - 0
     - passed
     - 0
     - not reached
     - 40,639
     - see record
     - `T5 to T7 <t5_t7_top_grid_reset.rst>`_
   * - P7
     - partition
     - final, reset stage as a kit cell, outline 276.59 x 93.42 um
     - +38.4
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 40,147
     - 7,732 (53.7% utilization)
     - `T5 to T7 <t5_t7_top_grid_reset.rst>`_
   * - T7
     - top
     - final on P7, 1,142.3 x 224.9 um, default rule on the partitions' clock leaves
     - +31.9
     - 0
     - 0.0 (FF)
     - 0
     - 0
     - 40,028
     - 6,262 own cells
     - `T5 to T7 <t5_t7_top_grid_reset.rst>`_
   * - SP3
     - partition
     - whole sign-off on P7, commit ``96fbf0a``: SIGNOFF PASS, 27 checks
     - +49.7 (all modes and corners)
     - 0
     - +1.7
     - 0
     - 0 (56 windows)
     - 40,147
     - 7,648 (53.7% utilization)
     - `excerpt <signoff/hsr_partition.txt>`_
   * - ST3
     - top
     - whole sign-off on T7, commit ``59f8b8b``: SIGNOFF FAIL (drc; gatesim only for a stale pending row)
     - +23.8 (SS)
     - 0
     - +1.9 (FF)
     - 0
     - 5,338 markers of M4.W.3 (529 of 2,645 windows)
     - 40,028
     - 6,044 own cells
     - `ST3 <st3_top_signoff.rst>`_
   * - SPV3
     - partition
     - power and drop of P7 with the virus's activity (``--only power,ir``)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 51.1 mW; drop 0.55% (VDD), 0.63% (VSS, over 0.6%)
     - not run
   * - STV3
     - top
     - power and drop of T7 with the virus's activity, partitions at 51.1 mW (``--only power,ir``)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 428 mW; drop 1.42% (VDD), 1.40% (VSS)
     - not run
   * - P8
     - partition
     - final, SRAM supply vias as VIA45 (commit ``ac63a60``)
     - +38.7
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - 40,144
     - 53.7% utilization
     - `ST3 <st3_top_signoff.rst>`_
   * - T8
     - top
     - final on P8
     - +26.9
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 38,491
     - see record
     - `ST3 <st3_top_signoff.rst>`_
   * - SD8
     - both
     - sign-off's drc alone on P8 and T8 (``--only drc``)
     - not run
     - not run
     - not run
     - not run
     - partition passes; top has no M4.W.3 marker (529 of 2,645 windows)
     - not run
     - not run
     - `ST3 <st3_top_signoff.rst>`_
   * - T9
     - top
     - clock trunk attempts C1 to C3s; C3s routed, not adopted
     - +14.4
     - 0
     - +2.8 (FF)
     - 0
     - 0
     - see record
     - 82.9% utilization
     - `T9 <t9_top_clock_trunk.rst>`_
   * - SP8
     - partition
     - whole sign-off of P8 from a clean clone (commit ``75c3ba6``), stopped after slack failed
     - +47.1
     - 0
     - -1.1 (FF, five input ports)
     - 0
     - 0 (drc passes)
     - 40,144
     - 53.7% utilization
     - `P9 <p9_partition_fast_hold.rst>`_
   * - P9
     - partition
     - final, fast-corner hold stage on the inputs (commit ``8d1f956``)
     - +38.7
     - 0
     - +1.7 (FF, with 10 ps guard band)
     - 0
     - 0
     - 40,152
     - 53.7% utilization
     - `P9 <p9_partition_fast_hold.rst>`_
   * - T10
     - top
     - final on P9, T8's flow
     - +14.2
     - 0
     - +3.8 (FF)
     - 0
     - 0
     - 41,435
     - 83.0% utilization
     - `T8 cells <t8_top_cells.rst>`_
   * - SP9
     - partition
     - whole sign-off of P9 from a clean clone, SIGNOFF PASS
     - +47.1
     - 0
     - +3.1
     - 0
     - 0 (56 of 280 windows)
     - 33,846 synthesized
     - 30.7 mW; drop 0.32%
     - `P9 <p9_partition_fast_hold.rst>`_
   * - ST10
     - top
     - whole sign-off of T10 from a clean clone, 27 passed, mutants stopped by a tool error
     - +15.7
     - 0
     - +2.9
     - 0
     - 0 (529 of 2,645 windows)
     - 23,575 synthesized
     - 265.6 mW; drop 1.04%
     - this table
   * - SD9
     - partition
     - sign-off's drc alone on P9 with seeds 1 to 4 (``--only drc --seed N``)
     - not run
     - not run
     - not run
     - not run
     - 0 in each; 137 of 280 windows drawn at least once with SP9's draw
     - not run
     - not run
     - this table
   * - PE9
     - partition
     - power-virus IR ECO on P9 (``make hsr_partition-eco``)
     - +38.7
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 40,152; 34 clock buffers moved
     - 53.7% utilization
     - `PE1 <pe1_partition_virus_eco.rst>`_
   * - SPE9
     - partition
     - whole sign-off of PE9 with the virus's activity; 29 checks pass, record fails (no earlier row)
     - +47.1
     - 0
     - +2.7
     - 0
     - 0
     - 33,846 synthesized
     - 51.2 mW; drop 0.44% (VDD), 0.47% (VSS)
     - `PE1 <pe1_partition_virus_eco.rst>`_
   * - SPV9, STV10
     - both
     - power and drop of P9 and T10 with the virus's activity (``--only power,ir``), the ECO's start
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 51.1 mW, 0.56% and 0.62% (over 0.6%); top 428.1 mW, own cells 1.23% and 1.25%
     - `MS2 <ms2_clean_clone_signoff.rst>`_
   * - SPF9, STF10
     - both
     - power and drop of P9 and T10 with the four-partition activity (``--only power,ir``)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 33.7 mW, 0.34% and 0.32%; top 289.1 mW, own cells 1.06% and 1.07%
     - `MS2 <ms2_clean_clone_signoff.rst>`_
   * - TE10
     - top
     - power-virus IR ECO on T10 with PE9 (``make hsr_top-eco-ir``); partial sign-off of frozen,
       electrical, slack, power and ir passes
     - +9.0
     - 0
     - +2.7 (FF)
     - 0
     - 0
     - 41,435; 51 clock buffers moved
     - 428.0 mW; own cells 0.96% and 0.89%
     - `TE1 <te1_top_virus_eco.rst>`_
   * - SPE9R
     - partition
     - whole sign-off of PE9 with the virus's activity and ``--record``, SIGNOFF PASS
     - +47.1
     - 0
     - +2.7
     - 0
     - 0
     - 33,846 synthesized
     - 51.2 mW; drop 0.44% (VDD), 0.47% (VSS)
     - `PE1 <pe1_partition_virus_eco.rst>`_
   * - T11
     - top
     - final on P9, T10 with the clk inputs' hold repaired 30 ps tighter in the timing ECO
     - +14.2
     - 0
     - +1.2 (FF, with the guard band)
     - 0
     - 0
     - 41,547; 112 hold buffers added
     - 83.0% utilization
     - `T11 <t11_top_input_guard.rst>`_
   * - ST11
     - top
     - whole sign-off of T11 from a clean clone (commit ``490dffa``), SIGNOFF PASS, 28 checks
     - +16.0
     - 0
     - +2.9
     - 0
     - 0 (529 of 2,645 windows)
     - 23,575 synthesized
     - 265.7 mW; drop 1.05%
     - `MS3 <ms3_clean_clone_signoff_eco.rst>`_
   * - SDT11
     - top
     - sign-off's drc alone on T11 with seed 1 (``--only drc --seed 1``), passes
     - not run
     - not run
     - not run
     - not run
     - 0; 815 of 2,645 windows drawn at least once with ST11's draw
     - not run
     - not run
     - this table
   * - SPV9, SPF9, STV11, STF11
     - both
     - power and drop of P9 and T11 with the virus's and the four-partition activity
       (``--only power,ir``), from the clean clone
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - virus 51.1 mW, 0.56% and 0.62%; top 428.1 mW, own cells 1.23% and 1.25%. Four: 33.7 mW,
       0.34% and 0.32%; top 289.1 mW, own cells 1.07% and 1.07%
     - `MS3 <ms3_clean_clone_signoff_eco.rst>`_
   * - TE11
     - top
     - power-virus IR ECO on T11 with PE9 (``make hsr_top-eco-ir``), with the input guard band
     - +10.8
     - 0
     - +2.2 (FF, with the guard band)
     - 0
     - 0
     - 41,568; 51 clock buffers moved, 21 hold buffers
     - 83.0% utilization
     - `T11 <t11_top_input_guard.rst>`_
   * - SPE9
     - partition
     - whole sign-off of PE9 with the virus's activity, from the clean clone, SIGNOFF PASS
     - +47.1
     - 0
     - +2.7
     - 0
     - 0 (56 of 280 windows)
     - 33,846 synthesized
     - 51.2 mW; drop 0.44% and 0.47%
     - `MS3 <ms3_clean_clone_signoff_eco.rst>`_
   * - STE11
     - top
     - whole sign-off of TE11 with the virus's activity, from the clean clone, SIGNOFF PASS,
       29 checks
     - +11.8
     - 0
     - +1.9
     - 0
     - 0 (529 of 2,645 windows)
     - 23,575 synthesized; 21 added, 8 resized, 56 moved
     - 428.4 mW; own cells 0.96% and 0.89%
     - `MS3 <ms3_clean_clone_signoff_eco.rst>`_
   * - SPE9W, SPE9F, STE11W, STE11F
     - both
     - power and drop of PE9 and TE11 on the sustained and four-partition workloads
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - sustained 30.7 mW, 0.32% and 0.31%; top 265.7 mW, own cells 0.89% and 0.83%. Four:
       33.7 mW, 0.34% and 0.32%; top 289.2 mW, own cells 0.91% and 0.85%
     - `MS3 <ms3_clean_clone_signoff_eco.rst>`_
   * - MS3
     - both
     - ``make signoff`` from a clean clone of ``490dffa``, with both IR ECOs: 26 of 26 steps pass
     - see SP9, ST11
     - 0
     - see SPE9, STE11
     - 0
     - 0
     - see above
     - 2 h 53 min
     - `MS3 <ms3_clean_clone_signoff_eco.rst>`_
   * - RSPE9, RSTE11
     - both
     - ``signoff run --release`` on the ECO configurations, same build as MS3, commit ``e3d1e14``:
       SIGNOFF PASS, 29 and 30 checks
     - +47.1, +11.8
     - 0
     - +2.7, +1.9
     - 0
     - 0
     - as SPE9, STE11
     - 51.2 mW, 428.4 mW
     - `excerpts <signoff/hsr_top_eco_release.txt>`_
   * - P10
     - partition
     - final; clock gates split into 352 ``ICGx8DC`` copies at their groups' medians, 73 leaf
       buffers, builder on the clk net only (attempt PA2 of three)
     - +45.6
     - 0
     - +1.9 (FF)
     - 0
     - 0
     - 39,680
     - 53.9% utilization; clock 179.3 ps mean at SS
     - `P10 <p10_partition_clock_tree.rst>`_
   * - SP10
     - partition
     - whole sign-off of P10 in the working build; every technical check passes, ``record``
       fails on the moved figures (run without ``--record``)
     - +57.9
     - 0
     - +1.3
     - 0
     - 0
     - 33,846 synthesized
     - 32.1 mW; clock 179.6 ps mean at SS
     - `P10 <p10_partition_clock_tree.rst>`_
   * - T12
     - top
     - final on P10, the builder's tree as T11 (chosen after attempts TA1 to TA3 and T13)
     - +44.9
     - 0
     - +2.5 (FF, with the guard band)
     - 0
     - 0
     - 37,373
     - 82.8% utilization
     - `T12, T13 <t12_t13_top_clock.rst>`_
   * - T13
     - top
     - final on P10 with a 0.288 um trunk and zone taps (attempt TA2); sign-off's timing checks
       fail on the trunk's slews at the outer columns, not adopted
     - +32.3
     - 0
     - +0.0 (FF, with the guard band)
     - 0
     - 0
     - not counted
     - 82.9% utilization
     - `T12, T13 <t12_t13_top_clock.rst>`_
   * - ST12
     - top
     - whole sign-off of T12 in the working build; every technical check passes, ``record`` and
       ``levels`` (which reads SP10's verdict) fail
     - +52.5
     - 0
     - +3.8
     - 0
     - 0
     - 23,575 synthesized
     - 276.4 mW; clock 473.4 ps mean at SS
     - `T12, T13 <t12_t13_top_clock.rst>`_
   * - MS4
     - both
     - ``make signoff`` from a clean clone of ``f6dd30d``: SP10, ST12, the virus and
       four-partition runs and both ECO builds pass (10 steps); stopped when a further run beside
       it ran the machine out of memory and killed the partition ECO's sign-off
     - see SP10, ST12
     - 0
     - see SP10, ST12
     - 0
     - 0
     - P10 39,680, T12 37,373
     - 1 h 30 min to the stop
     - `MS4 <ms4_clean_clone_signoff.rst>`_
   * - SPV10, SPF10, STV12, STF12
     - both
     - power and drop of P10 and T12 with the virus's and the four-partition activity
       (``--only power,ir``), in MS4
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - virus 49.0 mW, 0.47% and 0.58%; top 410.3 mW, own cells 1.11% and 1.11%. Four: 35.0 mW,
       0.38% and 0.36%; top 299.5 mW, own cells 1.06% and 1.06%
     - `MS4 <ms4_clean_clone_signoff.rst>`_
   * - PE10, TE12
     - both
     - power-virus IR ECOs on P10 and T12, with hot spots from SPV10 and STV12
       (``scripts/hot_spots.py``), in MS4 and the working build alike
     - +45.6, +47.3
     - 0
     - +6.4, +2.8 (FF, flow)
     - 0
     - 0
     - 8 gate copies moved, 19 straps; 37 clock buffers moved, 57 straps
     - 1,198 and 6,780 vias
     - `MS4 <ms4_clean_clone_signoff.rst>`_
   * - SPE10
     - partition
     - whole sign-off of PE10 with the virus's activity, in the working build: SIGNOFF FAIL on
       ``slack`` (hold at FF, ``rst_n`` to ``reset_done``), everything else passes
     - +57.9
     - 0
     - -0.15
     - 0
     - 0 (56 of 280 windows)
     - 33,846 synthesized; 8 moved
     - 49.0 mW; drop 0.47% and 0.45%
     - `MS4 <ms4_clean_clone_signoff.rst>`_
   * - STE12
     - top
     - whole sign-off of TE12 with the virus's activity, in the working build: every technical
       check passes, ``levels`` fails on SPE10's verdict
     - +55.1
     - 0
     - +2.1
     - 0
     - 0 (529 of 2,645 windows)
     - 23,575 synthesized; 57 added, 13 resized, 38 moved
     - 410.6 mW; own cells 0.83% and 0.78%
     - `MS4 <ms4_clean_clone_signoff.rst>`_
   * - SD10
     - partition
     - sign-off's drc alone on P10 with seeds 1 to 4, passes
     - not run
     - not run
     - not run
     - not run
     - 0; 136 of 280 windows drawn at least once with SP10's draw
     - not run
     - not run
     - this table
   * - PE10b, TE12b
     - both
     - power-virus IR ECOs on P10 and T12 as PE10 and TE12, with the partition's hold repair at
       the inputs' 10 ps guard band and by added buffers only (commit ``ce70acc``); in MS5 and the
       working build alike
     - +45.6, +47.3
     - 0
     - +2.0 with the guard band, +2.8 (FF, flow)
     - 0
     - 0
     - as PE10 plus 176 hold buffers; as TE12
     - 1,198 and 6,780 vias
     - `MS5 <ms5_clean_clone_signoff.rst>`_
   * - SPE10b
     - partition
     - whole sign-off of PE10b with the virus's activity, in MS5: SIGNOFF PASS, 28 checks
     - +57.9
     - 0
     - +6.3
     - 0
     - 0 (56 of 280 windows)
     - 33,846 synthesized; 8 moved
     - 49.0 mW; drop 0.47% and 0.45%
     - `MS5 <ms5_clean_clone_signoff.rst>`_
   * - STE12b
     - top
     - whole sign-off of TE12b with the virus's activity, in MS5: SIGNOFF PASS, 29 checks
     - +55.1
     - 0
     - +2.1
     - 0
     - 0 (529 of 2,645 windows)
     - 23,575 synthesized; 57 added, 13 resized, 38 moved
     - 410.6 mW; own cells 0.83% and 0.78%
     - `MS5 <ms5_clean_clone_signoff.rst>`_
   * - MS5
     - both
     - ``make signoff`` from a clean clone of ``ce70acc``: 28 of 28 steps pass, the ten before
       the partition ECO's sign-off in the first attempt, the rest in the same clone after the disk
       had filled
     - see SP10, ST12
     - 0
     - see SPE10b, STE12b
     - 0
     - 0
     - P10 39,680, T12 37,373
     - about 2 h, then 1 h 49 min
     - `MS5 <ms5_clean_clone_signoff.rst>`_
   * - RSPE10b, RSTE12b
     - both
     - ``signoff run --release`` on the ECO configurations, same build as MS5, commits
       ``ce70acc`` and ``098a7a4``: SIGNOFF PASS, 29 and 30 checks
     - +57.9, +55.1
     - 0
     - +6.3, +2.1
     - 0
     - 0
     - as SPE10b, STE12b
     - 49.0 mW, 410.6 mW
     - `excerpts <signoff/hsr_top_eco_release.txt>`_
   * - SDT12
     - top
     - sign-off's drc alone on T12 with seed 1 (``--only drc --seed 1``), in MS5's build, passes
     - not run
     - not run
     - not run
     - not run
     - 0; 803 of 2,645 windows drawn at least once with ST12's draw
     - not run
     - not run
     - `MS5 <ms5_clean_clone_signoff.rst>`_
   * - P11
     - partition
     - final; P10 with 16 spare clusters (352 spares, 48 ties) inserted after stitching
       (commit ``949185e``)
     - +46.9 (route)
     - 0
     - +2.0 (FF)
     - 0
     - 0
     - 39,978 (39,578 without spares and ties)
     - 54.0% utilization
     - `P11, T14, CE1 <p11_t14_ce1_spares_counter_clear.rst>`_
   * - SP11
     - partition
     - whole sign-off of P11 in the working build: SIGNOFF PASS, 29 checks
     - +53.1
     - 0
     - +3.4
     - 0
     - 0
     - 33,846 synthesized
     - 32.2 mW; clock 176.1 ps mean at SS
     - `P11, T14, CE1 <p11_t14_ce1_spares_counter_clear.rst>`_
   * - PE11
     - partition
     - power-virus ECO on P11: 5 clock gate copies moved, 20 straps, 1,376 vias, no hold buffer
     - +46.9
     - 0
     - +3.2 (FF)
     - 0
     - 0
     - as P11
     - 
     - `P11, T14, CE1 <p11_t14_ce1_spares_counter_clear.rst>`_
   * - SPE11
     - partition
     - whole sign-off of PE11 in the working build: SIGNOFF PASS, 30 checks; frozen: 5 cells
       moved, 1,077 nets rerouted
     - +53.1
     - 0
     - +3.5
     - 0
     - 0
     - as SP11
     - 49.1 mW (virus); clock 176.2 ps mean at SS
     - `P11, T14, CE1 <p11_t14_ce1_spares_counter_clear.rst>`_
   * - T14
     - top
     - final on P11 with 21 spare clusters (462 spares, 63 ties); the timing ECO repairs setup
       first and holds at a 1 ps margin (commit ``fd5cbcd``)
     - +60.1
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - 40,190 (39,665 without spares and ties)
     - 82.9% utilization
     - `P11, T14, CE1 <p11_t14_ce1_spares_counter_clear.rst>`_
   * - TE14
     - top
     - power-virus ECO on T14 with PE11's views: 39 clock buffers moved, 4 hold buffers, 47
       straps, 2,305 vias
     - +39.4
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - as T14 plus 4
     - 
     - `P11, T14, CE1 <p11_t14_ce1_spares_counter_clear.rst>`_
   * - CE1
     - top
     - counter clear change on TE14: 15 spares wired in, 34 nets routed with the rest held,
       506.4 um of wire added, every cell of TE14 in place
     - +39.4
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - as TE14
     - 
     - `P11, T14, CE1 <p11_t14_ce1_spares_counter_clear.rst>`_
   * - STE14
     - top
     - whole sign-off of TE14 in the working build: 29 checks pass; ``levels`` fails (the
       partition ECO's GDS was written again after SPE11) and ``record`` fails on three figures
       moved from release 1.1's rows (run without ``--record``); frozen: 4 cells added, 39 moved
     - +31.5
     - 0
     - +5.0
     - 0
     - 0
     - 23,501 synthesized
     - 412.2 mW (virus); clock 459.5 ps mean at SS
     - `STE14 excerpt <signoff/hsr_top_eco.txt>`_
   * - SCE1
     - top
     - whole sign-off of CE1 (``hsr_top_counter_eco``) in the working build: 29 checks pass,
       equivalence with the patched RTL resynthesized and the frozen base layers among them;
       ``levels`` fails as in STE14 and ``record`` has no row yet; frozen: no cell added,
       removed, resized or moved, 34 nets rerouted
     - +31.7
     - 0
     - +5.0
     - 0
     - 0
     - 23,501 synthesized (patched RTL)
     - 412.2 mW (virus); clock 459.5 ps mean at SS
     - `SCE1 excerpt <signoff/hsr_top_counter_eco.txt>`_
   * - ST14
     - top
     - whole sign-off of T14 in the working build: 28 checks pass; ``levels`` fails (the
       partition's GDS was written again after SP11), so power and drop leave the partitions out,
       and ``record`` fails on moved figures (run without ``--record``)
     - +53.3
     - 0
     - +9.2
     - 0
     - 0
     - 23,501 synthesized
     - clock 459.0 ps mean at SS
     - `ST14 excerpt <signoff/hsr_top.txt>`_
   * - ST14S
     - top
     - power and drop of T14 on the sustained workload with SP11's partition power given
       (``--only power,ir``), in place of ST14's
     - not run
     - not run
     - not run
     - not run
     - not run
     - as ST14
     - 277.7 mW; top's own cells 1.06% VDD
     - `P11, T14, CE1 <p11_t14_ce1_spares_counter_clear.rst>`_
   * - SPE11W, STE14W, SCE1W
     - both
     - power and drop on the sustained workload (``--only power,ir``) of PE11, TE14 and CE1; the
       hand-off of CE1 and PE11 takes SCE1W's maps
     - not run
     - not run
     - not run
     - not run
     - not run
     - as PE11, TE14, CE1
     - 32.2 mW; 277.7 mW in all; top's own cells 0.91% VDD
     - `P11, T14, CE1 <p11_t14_ce1_spares_counter_clear.rst>`_
   * - MS6
     - both
     - ``make signoff RELEASE=1`` from a fresh clone of ``094c3ba`` with the locked limits at hand:
       37 of 38 steps pass; the partition ECO's release run was stopped by the out-of-memory
       killer beside a CI run, and passed when run again (RSPE11c)
     - see SP11c to SCE1c
     - 0
     - see SP11c to SCE1c
     - 0
     - 0
     - P11 39,978, T14 40,190 (spares and ties included)
     - 5 h 38 min
     - `MS6 <ms6_clean_clone_signoff.rst>`_
   * - SP11c, ST14c
     - both
     - whole sign-off of P11 and T14 in MS6, recorded: SIGNOFF PASS, 28 and 29 checks, lock passed
     - +53.1, +53.3
     - 0
     - +3.4, +9.2
     - 0
     - 0
     - 33,846 and 23,524 synthesized
     - 32.2 and 277.7 mW; clock 176.1 and 459.0 ps mean at SS
     - `ST14c excerpt <signoff/hsr_top.txt>`_
   * - SPV11c, SPF11c, STV14c, STF14c
     - both
     - power and drop of P11 and T14 on the virus and the four-partition workload
       (``--only power,ir``) in MS6
     - not run
     - not run
     - not run
     - not run
     - not run
     - as P11, T14
     - 49.1 and 35.1 mW; 411.8 and 301.0 mW in all
     - `MS6 <ms6_clean_clone_signoff.rst>`_
   * - SPE11c, STE14c, SCE1c
     - both
     - whole sign-off of PE11, TE14 and CE1 in MS6, recorded: SIGNOFF PASS, 29, 30 and 30 checks,
       lock passed
     - +53.1, +31.5, +31.7
     - 0
     - +3.5, +5.0, +5.0
     - 0
     - 0
     - as PE11, TE14, CE1
     - 49.1, 412.2, 412.2 mW (virus)
     - `SCE1c excerpt <signoff/hsr_top_counter_eco.txt>`_
   * - SPE11cW, SPE11cF, STE14cW, STE14cF, SCE1cW
     - both
     - power and drop on the sustained and four-partition workloads after the ECO, and on the
       sustained workload after the counter clear change, in MS6
     - not run
     - not run
     - not run
     - not run
     - not run
     - as PE11, TE14, CE1
     - 32.2 and 35.1 mW; 277.7, 301.1 and 277.7 mW in all
     - `MS6 <ms6_clean_clone_signoff.rst>`_
   * - RSPE11c, RSCE1c
     - both
     - ``signoff run --release`` on ``hsr_partition_eco`` and ``hsr_top_counter_eco`` in MS6's
       build, compared with MS6's records: SIGNOFF PASS, 30 and 31 checks, lock passed
     - +53.1, +31.7
     - 0
     - +3.5, +5.0
     - 0
     - 0
     - as PE11, CE1
     - 49.1 mW, 412.2 mW
     - `RSCE1c excerpt <signoff/hsr_top_counter_eco_release.txt>`_
   * - SPV11d, STV14d
     - both
     - power and drop of P11 and T14 on the virus (``--only power,ir``) in this machine's rebuild
       of release 1.2's database, for the ECOs' hot spots
     - not run
     - not run
     - not run
     - not run
     - not run
     - as P11, T14
     - 49.1 and 411.8 mW, as in MS6
     - `BE1 <be1_bist_start_change.rst>`_
   * - SP11d, SPE11d, SPE11dW
     - partition
     - whole sign-off of P11 and PE11 in the rebuild, recorded, and PE11's power and drop on the
       sustained workload: SIGNOFF PASS, 28 and 29 checks, lock passed; every recorded figure
       equal to MS6's
     - +53.1, +53.1
     - 0
     - +3.4, +3.5
     - 0
     - 0
     - as P11, PE11
     - 32.2 and 49.1 mW; 32.2 mW sustained
     - `BE1 <be1_bist_start_change.rst>`_
   * - BE1
     - top
     - BIST start change on CE1: 3 pins of the BIST control moved to nets of the base netlist, 4
       nets routed with the rest held, 67.8 um of wire added, every cell of CE1 in place, no spare
     - +40.1
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - as CE1
     - mode pin's paths, lifted case analysis: +104.4 ps setup, +63.6 ps hold
     - `BE1 <be1_bist_start_change.rst>`_
   * - SBE1
     - top
     - whole sign-off of BE1 (``hsr_top_bist_eco``), recorded: SIGNOFF PASS, 30 checks, lock,
       equivalence with the RTL with both patches resynthesized, frozen (0 changes) and levels
       passed
     - +30.3
     - 0
     - +5.0
     - 0
     - 0
     - 23,363 synthesized (patched RTL)
     - 412.2 mW (virus); clock 459.6 ps mean at SS
     - `SBE1 excerpt <signoff/hsr_top_bist_eco.txt>`_
   * - SBE1W
     - top
     - power and drop of BE1 on the sustained workload (``--only power,ir``) with SPE11dW's
       partition power
     - not run
     - not run
     - not run
     - not run
     - not run
     - as BE1
     - 277.7 mW in all; top's own cells 0.91% VDD, 0.93% VSS
     - `BE1 <be1_bist_start_change.rst>`_
   * - RSBE1
     - top
     - ``signoff run --release`` on ``hsr_top_bist_eco`` in the same build, compared with SBE1's
       records: SIGNOFF PASS, 31 checks, lock passed
     - +30.3
     - 0
     - +5.0
     - 0
     - 0
     - as BE1
     - 412.2 mW (virus)
     - `RSBE1 excerpt <signoff/hsr_top_bist_eco_release.txt>`_
   * - RST14d, RSTE14d, RSCE1d
     - top
     - ``signoff run --release`` on ``hsr_top``, ``hsr_top_eco`` and ``hsr_top_counter_eco`` in the
       rebuild, compared with MS6's records: SIGNOFF PASS, 30, 31 and 31 checks, lock passed,
       record 23 of 23 each
     - +53.3, +31.5, +31.7
     - 0
     - +9.2, +5.0, +5.0
     - 0
     - 0
     - as T14, TE14, CE1
     - 277.7, 412.2, 412.2 mW
     - `BE1 <be1_bist_start_change.rst>`_
