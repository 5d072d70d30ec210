PE1: the partition's power-virus IR ECO
=======================================

The ECO runs on the frozen partition of P8 (``build/hsr_partition/final.odb``) and
writes its own build (``make hsr_partition-eco``, ``build/hsr_partition_eco``). The partition's
RTL and flow scripts are unchanged, so ``make`` still rebuilds the start database exactly. The
ECO is ``flow/hsr_partition/eco.tcl``, and its sign-off configurations are
``signoff/hsr_partition_eco.toml`` (virus) and ``signoff/hsr_partition_eco_workload.toml``
(sustained workload). This run was made on a scratch copy of the P8 build.

Requirement
-----------

The static drop per rail must stay within the partition's share, 0.6% of VDD at 1.25 times the
power, on the sustained workload and on the virus. Sign-off's ``ir`` check does not apply the
factor. It takes the power of the simulated workload as it is and compares the drop with
``ir_drop_pct`` (0.6 in the partition's locked limits), so a pass there means 0.6% at the run's
power. Static drop is linear in the current, so 0.6% at 1.25 times the power is 0.48% at the
run's power, and the table below gives both. The specification (section Layers, power and IR)
splits 2.4% at the workload's power between the levels, which puts the partition's 0.6% at
the run's power. The ECO aims at the stricter reading.

Hot spots
---------

We took the virus run SPV3 (51.1 mW) and its IR output, and ranked every supply terminal. The
terminals over 0.42% fall into three groups:

* x 84 to 96 um, y 7 to 13 um, both rails (VSS 0.63%, VDD 0.55%), and x 86 to 89 um, y 21 to
  30 um (VSS 0.53%). This is the ingress FIFO's clock gating: the 32 clock gates of
  ``u_ingress_fifo`` and the 32 ``BUFx24`` root buffers of their gated clocks
  (``clkbuf_0__13255_`` to ``clkbuf_0__13286_``) sit in about 12 by 9 um.
  Each root buffer draws about 21 uW under the virus, which keeps every gate open, so the
  cluster draws about 0.7 mW, three times the partition's mean density. Five of the buffers
  sit in the two rows that share the VSS rail at y 9.72 um.
* x 53 to 57 um, y 51 to 62 um, VDD 0.54%: ten ``BUFx24`` root buffers of other gated clocks,
  ``clkbuf_0__13248_`` the worst.
* Single cells at x 217 and 125 um, under 0.44%, which need nothing.

The grid is weakest there for the same reason in both places. The hot cells lie near the middle
between two M6 pin straps of their net, which are 10.8 um apart, so their current runs about 5 um along
one 0.216 um M5 strap (2.1 ohm per um). It reaches that strap over the 0.018 um M1 and M2 rails
(about 28 ohm per um together) and a stack of V2 to V4 at each crossing (about 19 ohm). In the
SPV3 current map, the VSS strap at x 89.63 um carries 0.61 mA into its M6 pin at y 14.04 um,
where the median M5 to M6 via of VSS carries 0.14 mA. After the ECO the largest on VSS
carries 0.58 mA.

What the ECO does
-----------------

The start is read as it stands. Fillers are removed and the router's incremental session opens.

* Straps. In each hot window, one VDD and VSS pair of M5 straps is added midway between each two
  existing pairs, on the M5 tracks and 0.288 um apart like the existing ones, from the M6 pin
  strap of its net below the window to the one above. One pair of M6 straps (0.288 um, off
  the pins) is added midway between each two M6 pairs inside the window, and it joins every
  M5 strap of its net within 5.4 um of the window. Every via is copied from an existing
  crossing of the same net: the V2, V3 and V4 stack at each rail with the M3 patch that keeps
  its pads rectangular, and the 1 by 4 V5 array at each M5 and M6 crossing. Without the patch
  the router's check found 712 ``Rect Only`` markers on M3, and the script stopped on them.
* Spread clock buffers. Inside the windows a buffer of a gated clock stays where it is unless
  another one sits on the same rail within 2.7 um. Those in conflict move to the nearest free
  point of a 2.7 by 0.54 um grid, get one site of padding, and are legalised with every other
  cell locked. The ungated tree stays (see Sign-off).
* Routing. The nets of the moved buffers and every signal net with a wire or via within 0.1 um
  of a new shape on its layer lose their wires. The incremental global route and a detailed
  route then route them again.
* Timing repair on extracted wires in all three modes at SS and FF. It found nothing to mend,
  so no cell was added or resized and nothing was routed again.
* Fill, supply and port checks, the router's own DRC check and a wiring check. The script stops
  on any violation or negative slack before it renames its outputs.

=======================================  ===========================================
item                                     count
=======================================  ===========================================
M5 straps added                          7 (VDD at x 87.23, 92.60, 54.83 um, VSS at
                                         86.94, 92.32, 54.54, 59.92 um)
M6 straps added                          10 (pairs at y 8.64, 19.44, 30.24, 51.84
                                         and 62.64 um, VSS side)
vias added                               1,157
clock buffers moved                      34, at most 8.2 um: 22 gated-clock roots and
                                         two of their leaf buffers in the first
                                         window, ten roots in the second
nets routed again                        1,034
cells added, removed or resized          none; fill laid again (11 more fillers)
router violations, wiring faults         0, 0
=======================================  ===========================================

A second run of the ECO on the same start wrote the same DEF, byte for byte.

Drop before and after
---------------------

Drop per rail as a share of 0.7 V, worst terminal. The "own" rows repeat the IR solve of
sign-off's run SPV3 on the start and on the ECO's layout with SPV3's instance powers, so they
show the grid's effect at constant power and are not a sign-off result.

===============================  ========  ========  =============  =============
run                              VDD       VSS       VDD at 1.25 x  VSS at 1.25 x
===============================  ========  ========  =============  =============
virus, SPV3 on P7, 51.1 mW       0.55%     0.63%     0.69%          0.79%
virus, own, start (P8)           0.57%     0.63%     0.71%          0.79%
virus, own, ECO                  0.44%     0.48%     0.55%          0.60%
virus, sign-off, ECO, 51.2 mW    0.44%     0.47%     0.55%          0.59%
workload, SP3 on P7              0.33%     0.32%     0.41%          0.40%
workload, sign-off, ECO          0.32%     0.31%     0.41%          0.39%
===============================  ========  ========  =============  =============

Sign-off on the ECO's layout with the virus's activity (``--only power,ir``)::

    PASS  power        3 of 3 items passed, 735 s
    PASS  ir           2 of 2 items passed, 902 s
            note: static, with ideal supplies: VDD over its 477 pin shapes on M6; VSS over its 477 pin shapes on M6
    figures: power_mw=51.173

The worst drop is 3.06 mV on VDD and 3.27 mV on VSS (``ir_drop_pct`` 0.468), which is 0.585%
on VSS at 1.25 times the power.

No terminal of either rail is over 0.48%. The worst VSS terminal is now
``clkbuf_leaf_4__13205_`` at (77.27, 47.52) um, at the end of a rail that stops at the halo of
the even staging SRAM and reaches a strap only on its left. The worst VDD terminal is
``clkbuf_0__13168_`` at (217.46, 21.33) um, 0.437%, which the ECO did not touch. Inside the
two windows the worst terminal now reads 0.31% on VDD and 0.28% on VSS.

A third window over the rail ends at the staging SRAM (x 74 to 79 um, y 46.9 to 57 um) was
tried. The own solve then read 0.44% on both rails, but the rerouted nets there left three scan
inputs 0.8 ps short of hold, and the repair's nine hold buffers cut hold at FF to +2.3 ps in
the flow's extraction. The ECO keeps two windows and adds no cell.

Timing before and after
-----------------------

The flow's own extraction, in the ECO's session, and sign-off's ``slack``. Scan shift and BIST
give the same slack as functional mode at each corner, but for the slower shift clock. The
start's sign-off figures are from the partition's own whole sign-off of P8, read from its
timing reports while it was still running.

=============================  ==========  ==========
figure                         start       ECO
=============================  ==========  ==========
setup WNS at SS, flow          +38.7 ps    +38.7 ps
hold WNS at SS, flow           +19.9 ps    +21.0 ps
setup WNS at FF, flow          +250.2 ps   +251.1 ps
hold WNS at FF, flow           +7.1 ps     +6.5 ps
setup WNS, sign-off (SS)       +47.1 ps    +47.1 ps
hold WNS, sign-off (FF)        -1.1 ps     +0.1 ps
TNS, every scene, flow         0           0
=============================  ==========  ==========

Sign-off
--------

On the ECO's layout, in scratch, with ``hsr_partition_eco.toml`` pointed at the scratch build::

    PASS  frozen       7 of 7 items passed, 99 s
            note: placement: frozen.except allows 34 changes
    PASS  slack        72 of 72 items passed, 418 s
    figures: period_ns=1 setup_slack_ns=0.047118 hold_slack_ns=5.7e-05

The worst hold path at FF runs from the input port ``ingress0_data[24]`` to ``lane_data[24]``,
and its neighbours on the other ingress data bits are within 2 ps. The start already fails
those paths in sign-off by 1.1 ps, although the flow's extraction gives them +7 ps. On the
ECO's layout they pass with +0.1 ps only because the port's input delay, which counts from the
registers' mean clock arrival, grew from 111.0 to 112.2 ps while the required time stayed at
137.2 ps. The moved roots lengthen some gated clocks: in the flow's clock report the latest
gated group's mean arrival is 240.7 ps, against 229.4 ps before. These port paths need their own
hold margin in the partition's flow, which the ECO does not change.

An earlier version of the ECO also spread two buffers of the ungated tree
(``clkbuf_5_12__f_clk``, ``clkbuf_leaf_4_clk``), which clock ``lane_data``. Sign-off then read
-2.4 ps of hold on 11 of those ports' paths, so the ECO now moves only buffers of gated clocks.
That version passed ``drc`` (56 of 280 windows), ``grid``, ``routing`` and ``electrical``, and
``frozen`` failed only on an ``except`` entry for fill, which sign-off leaves out of placement::

    PASS  grid         7 of 7 items passed, 222 s
    PASS  routing      6 of 6 items passed, 564 s
    PASS  electrical   19 of 19 items passed, 594 s
    PASS  drc          3 of 3 items passed, 969 s
            note: the deck ran on 56 of the die's 280 windows; --seed draws others

On the final version, with ``hsr_partition_eco_workload.toml`` (sustained workload) pointed
at the scratch build::

    PASS  grid         7 of 7 items passed, 330 s
    PASS  electrical   19 of 19 items passed, 596 s
    PASS  routing      6 of 6 items passed, 930 s
    PASS  power        3 of 3 items passed, 1187 s
    PASS  ir           2 of 2 items passed, 1320 s
    PASS  clocks       15 of 15 items passed, 1447 s
    PASS  drc          3 of 3 items passed, 1506 s
            note: the deck ran on 56 of the die's 280 windows; --seed draws others

The sustained workload draws 30.7 mW and drops 2.27 mV on VDD and 2.19 mV on VSS.

Two runs of the script on the same start wrote the same DEF, byte for byte. The abstract of
the ECO's views equals the start's outside the obstructions, which ``make`` compares. A LEF with
a changed ``SIZE`` made that step fail.

On P9 (PE9) and its whole sign-off (SPE9)
-----------------------------------------

The partition's hold stage (record P9) changed P8 by eight hold buffers before this ECO was
committed. ``make hsr_partition-eco`` on P9 moved the same 34 clock buffers and added the same
straps, and the flow read setup +38.7 ps at SS and hold +6.5 ps at FF afterwards. The whole
sign-off of ``signoff/hsr_partition_eco.toml`` on it (run SPE9) passed 29 checks, frozen, slack,
drc, gatesim, mutants, power and ir among them, and failed one::

    PASS  frozen       7 of 7 items passed, 143 s
    PASS  slack        72 of 72 items passed, 379 s
    PASS  ir           2 of 2 items passed, 1361 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for hsr_partition_eco: run once with --record, and commit it
    SIGNOFF FAIL hsr_partition_eco (not signed off): 29 passed; failed: record

The record check compares a run's figures with the last recorded ones, and this configuration had
none. The run repeated with ``--record`` (SPE9R, as ``make signoff`` runs it) passed whole::

    SIGNOFF PASS hsr_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====================================  ================  ================
figure                                 SPV9 (P9)         SPE9 (PE9)
=====================================  ================  ================
virus power                            51.13 mW          51.17 mW
drop VDD (at 1.25 times)               0.56% (0.70%)     0.44% (0.55%)
drop VSS (at 1.25 times)               0.62% (0.78%)     0.47% (0.58%)
setup WNS, sign-off                    +47.1 ps (SP9)    +47.1 ps
hold WNS, sign-off                     +3.1 ps (SP9)     +2.7 ps
clock latency at SS, mean              195.8 ps (SP9)    196.5 ps
=====================================  ================  ================

Not run or not finished
-----------------------

* ``drc`` samples 56 of the 280 windows, which may not cover the new straps.
* The top's whole sign-off with the ECO's views (record TE1).
* The script's timing failure branch has not been seen to stop a run. Its routing branch has
  (the 712 ``Rect Only`` markers).
