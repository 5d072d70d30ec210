P11, T14, CE1: spare cells and the counter clear change
=======================================================

Release 1.2 adds spare cells to both levels and makes the first metal-only change with them. The
RTL stays frozen at ``489f95c``. P11 and T14 are the partition and the top with spares, closed
again as in release 1.1; PE11 and TE14 are their power-virus ECOs; CE1 is the counter clear change
on TE14. All runs here are in the working build at the commits named in the run table.

Spare cells
-----------

The placement stage inserts the clusters after stitching and the constraint checks
(``flow/lib/spares.tcl``). Each cluster has 22 spares and three tie cells, as the specification
lists them. The centres come from a k-means over the registers, started from a farthest-point
spread, with the registers of the directory, page reader and merge (partition) or of the register
block, flush control, spine control and warp arbiter (top) weighted three times. A cluster is added
at the farthest register until every register is within 36 um.

At the top the weighting alone put no cluster closer than 20 um to the spine control and warp
arbiter's registers, which are a few hundred of 8,600, so each of those four units gets a cluster
at its registers' centre unless one is within 10 um. This added two clusters (19 and 20, by the
spine control and warp arbiter); the register block and flush control already had one.

==========================  ==================  ==================
floorplan check             partition (P11)     top (T14)
==========================  ==================  ==================
clusters                    16                  21
spare cells                 352                 462
tie cells                   48                  63
share of the logic cells    0.98% of 35,948     1.29% of 35,707
largest cell to centre      3.4 um              4.2 um
largest register distance   29.2 um             35.0 um
spare flops                 32, off the chains  42, off the chains
==========================  ==================  ==================

The figures are those of ``make hsr_top-check`` on the placed layouts. The scan shift check passes
every chain of the final netlists of P11, T14, PE11, TE14 and CE1 and lists the spare flops by
name; the floorplan check lists them beside the chain counts.

Closing the base again
----------------------

The partition flow ran unchanged on P11. At the top, the routed T14 first missed setup at SS by
0.5 ps: four hold buffers from the clock tree stage sat in front of
``u_warp_arbiter.pull[4]``, whose clock arrives 67 ps before its launching register's. The timing
ECO (``flow/hsr_top/eco.tcl``) now repairs setup with a 5 ps margin before its first hold round.
With that, one hold end stayed at -0.1 ps after the second round at the old margin of -0.1 ps, so
the hold margin is now 1 ps. The ECO then changed 1,862 cells and 3,233 nets in its first round and
14 cells in its second, and T14 ends at +60.1 ps setup at SS and +3.7 ps hold at FF in the flow's
own timing.

PE11 moved five clock gate copies and added 20 straps with 1,376 vias and no hold buffer. TE14
moved 39 clock buffers, added four hold buffers, 47 straps and 2,305 vias. Both configurations'
frozen exceptions were brought to these lists.

Against release 1.1's base layouts (P10 and T12, runs SP10 and ST12):

==============================================  ======================  ======================
figure                                          1.1                     1.2
==============================================  ======================  ======================
partition cells without spares and ties         39,680                  39,578 (39,978 with)
top cells without spares and ties               37,373                  39,665 (40,190 with)
partition utilization (goal 54%)                53.9%                   54.0%, spares included
setup at SS, partition and top                  +57.9 and +52.5 ps      +53.1 and +53.3 ps
hold at FF, partition and top                   +1.3 and +3.8 ps        +3.4 and +9.2 ps
clock insertion at SS, partition and top        179.6 and 473.4 ps      176.1 and 459.0 ps
power, sustained, a partition and in all        32.1 and 276.4 mW       32.2 and 277.7 mW
drop, sustained, partition VDD and VSS          0.38% and 0.35%         0.54% and 0.34%
drop, sustained, top's own cells VDD and VSS    1.01% and 0.98%         1.06% and 1.07%
drop, sustained, worst copy with its own        0.80% (VDD)             0.97% (VDD)
==============================================  ======================  ======================

The 1.2 figures come from SP11, ST14 (ST14S for power and drop) and the own checks on P11 and T14.
The top has 2,292 more logic cells: its timing ECO's setup round changed 1,862 cells. The
partition's worst VDD drop rose from 0.38% to 0.54%, at a filler cell in the top row near x = 256
um, within the 0.6% share; the virus gives the same point and figure after the ECO (SPE11).

Its cause, read afterwards from P11's final DEF and from the drop files of SP11 and SPE11: the
point is the right-hand end of the top row's VDD rail (y = 92.61 um), where the clock tree's leaf
buffer ``clkbuf_leaf_45_clk`` (BUFx12f) sits beside the clock pin of the bucket SRAM
``g_bucket_sram[1]``, whose left edge is at x = 259.3 um. The filler cells named by the first
report share its rail and voltage. The M5 strap at x = 257.34 um over the SRAM's halo carries vias
down to the rails only below y = 7.3 um, so the rails from 251.9 um to the rows' end at 257.2 um
are fed from one side only, and the top row has no row above it. The buffer switches every cycle
whatever the workload, so the sustained workload and the virus give the same 3.78 mV there
(SPE11W, SPE11). In 1.1 the leaf buffers stood elsewhere; the spares moved the tree's leaves.
Nothing was changed for it: it stays within the share by 0.06 points.

The counter clear change (CE1)
------------------------------

``flow/hsr_top/counter_eco.tcl`` finds the change's inputs in the base netlist from the registers
that they come from: the write strobe (an AND3 of the synchronized request, no acknowledge and
``req_write``), the decodes of addresses 4 and 5 (AND4 gates of ``req_addr``), and the register
block's reset term. Each counter's own logic is its next-state cone less every cell that also
feeds something else. Two nets enter it from outside that logic: a run net (high out of reset,
33 pins in the hit counter and 29 in the warp counter) and a reset net (3 and 6 pins). Their
polarity is found by evaluating the reset tree with the synchronizer's last stage at 1.

One AOI21 a counter computes run and not (strobe and decode). Its output feeds a trunk buffer,
which feeds one driver for each group of at most ten pins within 20 um: a buffer, or an XOR2 with
B left on its tie, for run pins, and an inverter, or a NOR2 with B on its tie, for reset pins.

=====================  ======================  =====================================================
spare                  place (um)              joins
=====================  ======================  =====================================================
``spare_05_aoi21_0``   158.92, 120.28          hit counter's gate, 7.8 um from the decode
``spare_05_buf4_0``    159.11, 120.83          hit counter's trunk, 0.6 um from the gate
``spare_05_xor2_1``    161.73, 120.02          10 run pins about 3.7 um away
``spare_05_xor2_0``    160.43, 120.28          10 run pins about 5.5 um away
``spare_05_buf2_1``    157.87, 120.56          10 run pins about 10.5 um away
``spare_05_buf2_0``    156.90, 120.83          1 run pin 14.5 um away
``spare_18_buf2_0``    347.14, 125.95          2 run pins about 6.0 um away
``spare_05_inv_1``     161.19, 119.47          2 reset pins about 5.5 um away
``spare_11_nor2_0``    220.16, 120.56          1 reset pin 19.4 um away
``spare_05_aoi21_1``   160.33, 120.02          warp counter's gate, 9.1 um from the decode
``spare_09_buf4_0``    114.61, 119.75          warp counter's trunk, 45.7 um from the gate
``spare_09_xor2_1``    116.86, 119.47          10 run pins about 37.0 um away
``spare_09_xor2_0``    116.05, 119.47          10 run pins about 42.4 um away
``spare_09_buf2_1``    113.48, 119.75          9 run pins about 51.0 um away
``spare_05_nor2_1``    157.30, 119.20          6 reset pins about 5.3 um away
=====================  ======================  =====================================================

The warp counter takes its buffers from cluster 09, 45 um west, because the hit counter, which is
wired first, used cluster 05's buffers and XOR2s. A first try with one buffer of four for all of a
counter's run pins (33 pins, 67.8 fF, 209 ps slew) missed the one-period bound of the register
port's crossing by 18.1 ps at SS: the decode starts from ``req_addr``, whose nets carry about
350 ps of the hold buffers that scan shift needs. Groups of ten with a trunk buffer meet it.

``flow/hsr_top/counter_route.tcl`` reads the edited layout from its DEF, turns every net but the
34 changed ones into special wiring with its wires and vias as special shapes (41,311 nets,
828,322 shapes), and routes the 34 nets, with no violation left. ``scripts/splice_nets.py`` puts
their wiring into the edited DEF, and ``flow/hsr_top/counter_final.tcl`` checks that every cell
of TE14 has its master, place and orientation, fill and ties included (1,434,643 cells), runs the
router's DRC (0 violations) and writes the outputs.

* Spares wired in: 15, from clusters 05, 09, 11 and 18.
* Nets routed again: 34. Of these, 15 are new nets of the change, 7 tie nets that lost the spares'
  inputs, 3 the write strobe and the two decodes, which gained the gates' inputs, and 9 nets of
  the run and reset trees, which lost the counters' pins or gained the gates' reset inputs. One repair buffer of the run tree
  (``net12318``'s driver) is left with no load, since a metal-only change removes no cell.
* Wire of the changed nets: 430.8 um before, 937.2 um after, 506.4 um added.
* Timing on the changed paths (the flow's extraction, every path group to the counters' registers):

  ========  ==================  =================  =================  ================
  counter   setup at SS before  setup at SS after  hold at FF before  hold at FF after
  ========  ==================  =================  =================  ================
  hit       +172.4              +172.0             +41.3              +41.3
  warp      +175.0              +175.5             +41.8              +41.8
  ========  ==================  =================  =================  ================

  The decode paths of the register port's crossing end at +224.6 ps (hit) and +183.3 ps (warp)
  against their one-period bound. No hold repair was needed, so no spare buffer was used for hold.

Benches
-------

The patched bench and model (``eco/counter_clear``) add a clear sequence, which the ``registers``
run performs after its own checks and which ``+test=counter_clear`` runs alone. It writes each
counter in mid-traffic, idle, after each reset alone and after both, with several data values, and
checks the cleared value and the counts that follow. A first version made it a thirteenth run of
the design file, which sign-off's ``design`` check refuses (at most twelve), so it now runs within
``registers``. The patched bench passes its 12 runs on the patched RTL, and ``counter_clear``,
``registers``, ``resets`` and ``workload`` on CE1's netlist with PE11's at gate level. On TE14's
netlist, which has no clear, ``counter_clear`` fails with 73 errors (``HIT_COUNT reads 1600, bench
counts 0 to 0``), as it must.

The locked bench passes all 12 of its runs on the patched RTL and on CE1's netlist: none of its
checks fails. Its registers run writes 0xffff_ffff to both counters only just after power-up,
before any hit or warp, when both counters already hold 0, so a clear and a write without effect
read alike. The failure the plan expected does not occur, and no other check fails.

The self-test of the patched bench (``make counter-eco-bench-selftest``) shows two faults caught
(a WARP_COUNT write that also clears HIT_COUNT, and a clear only when bit 0 of the data is 1) and
one locked-bench case judged as planned. One fault is a **listed miss**: a clear one cycle late
passes the patched bench, because the bench knows the core cycle of a write only within the
handshake's synchronizer delay. Mid-traffic, the first read after a write is checked only within
that window (168 to 552 hits in one run); the idle reads that follow are exact.

Sign-off
--------

Whole sign-off runs in the working build, one at a time for the top:

======================  ===========================================================================
run                     result
======================  ===========================================================================
SP11 (hsr_partition)    **SIGNOFF PASS**, 29 checks; setup +53.1 ps, hold +3.4 ps, clock 176.1 ps
SPE11                   **SIGNOFF PASS**, 30 checks; frozen: 5 cells moved, 1,077 nets rerouted
ST14 (hsr_top)          28 checks pass; setup +53.3 ps, hold +9.2 ps, clock 459.0 ps, skew 39.9 ps
STE14                   29 checks pass; setup +31.5 ps, hold +5.0 ps, clock 459.5 ps, drop 1.00%
SCE1                    29 checks pass; setup +31.7 ps, hold +5.0 ps, clock 459.5 ps, drop 1.00%
======================  ===========================================================================

In ST14, STE14 and SCE1 ``levels`` fails: it wants the partition's GDS to be the one that the
partition's own run judged, and the builds wrote those GDS files again after SP11 and SPE11 ran
(the partition flow ran again when the spare script changed for the top, with a DEF equal byte for
byte, and the top ECO's build merged the partition ECO's GDS again). Without that link ST14 does
not take the partition's power: its power and drop (20.4 mW, 0.84%) are the top's own cells only
and are not used. A run with the partition's sustained power from SP11 (32.16 mW a copy) given
explicitly, ``--only power,ir`` (run ST14S), stands in for them.
``record`` fails in ST14 and STE14 on figures moved from release 1.1's recorded rows (cell area
6,139 against about 5,850 um2 and excepted endpoints 10,006 against 9,998 in both, ST14's power
without the partitions, STE14's setup slack 0.0315 against 0.0551 ns), and SCE1 has no recorded
row yet. Both come right in ``make signoff``, which runs the levels
in order and records each run.

SCE1's frozen check (base layers, pins, outline against TE14's DEF) finds no cell added, removed,
resized or moved and 34 nets rerouted. Its equivalence check proves the changed netlist equal to
the patched RTL resynthesized, its ``rtl`` check compares it with the patched RTL, and its bench
and gate simulation run the patched bench.

Own checks
----------

* Flat timing on the handed-off layouts, PE11 (extracted by the check, since its DEF is newer than
  SPE11's export) and CE1 (SCE1's parasitics), passes 38 of 38 items: setup +56.7 ps at SS in
  func and mbist, +110.1 ps in scan_shift; hold +28.0 ps at SS and +5.0 ps at FF; skew 60.7 ps at
  SS and 49.7 ps at FF over 108,002 registers; all 298 spare flops have clock arrivals (420.7 to
  457.9 ps at SS).
* Flat timing passes 38 of 38 items on the base layouts too (P11 with SP11's parasitics, T14
  with ST14's): setup +53.1 ps at SS, hold +27.3 ps at SS and +3.4 ps at FF, skew 52.1 ps at SS
  and 41.0 ps at FF. On PE11 with TE14 (STE14's parasitics) it passes 38 of 38 as on CE1: setup
  +56.7 ps, hold +28.0 and +5.0 ps, skew 60.7 and 49.7 ps. SP11's parasitics were dated before
  the partition's DEF, which was written again equal byte for byte, so their dates were renewed.
* The own IR check passes 20 of 20 items on the sustained workload of the base (SP11 with ST14S)
  and on the virus after the counter clear change (SPE11 with SCE1). Worst copy with the
  partition's own drop: 0.97% and 1.19% (VDD, ``u_partition_7``), 1.21% and 1.48% at 1.25 times
  the power. Sign-off's IR files of SP11 and SPE11 were dated before their DEFs, which the builds
  wrote again equal byte for byte (checked with ``cmp`` against sign-off's own copy), so their
  dates were renewed before the check.
* The scan shift check passes every chain of P11, PE11, T14, TE14 and CE1 (6 and 34 items), and
  the floorplan check 23 of 23 items.
* Power and drop on the sustained workload after the ECOs: PE11 (run SPE11W, 32.17 mW), TE14 (run
  STE14W) and CE1 (run SCE1W, 277.7 mW in all). The own IR check passes 20 of 20 items on both
  tops; the top's own cells drop 0.91% (VDD) and 0.93% (VSS), the worst copy 0.97%.
* The hand-off (``make handoff``) built from CE1 and PE11 passes its checks, 33 files in its
  manifest, with sign-off's parasitics of SPE11 and SCE1. Its first try refused the top's
  sustained drop map, which came from TE14's run (STE14W) and not from the handed-off layout, so
  ``make signoff`` now runs the sustained workload on CE1 (SCE1W) for it.

What was not run here
---------------------

The first whole sign-off of T14 (run ST14) was killed by the kernel's out-of-memory killer after
its ``gatesim`` check, while the scan shift checks and the gate-level bench runs above ran beside
it; it left no verdict and was started again alone.

Of ``make signoff``'s steps, these were not run on the release 1.2 layouts in the working build:
the four-partition runs of the base top and of both ECOs and their drop, and the drop of the
virus on TE14 in the own IR check. Release 1.2's ``make signoff`` from a fresh clone runs them all.
