T12 and T13: the top's clock on the new partition
=================================================

T12 is the top of T11's flow built on the partition P10, whose registers now lie 179 ps behind
its clk pin (sign-off, SP10). The tree builder grows the top's tree from the clk pin and balances
the top's registers to the partitions' through the views. T13 is the best of three designed trees,
a wide trunk, routed and read by sign-off. Sign-off extracts every wire with the resistance of
the minimum width, so the trunk's wide wires did not count there, the outer columns saw slews of
0.45 ns, and T12 stays the top's layout.

The floor
---------

The specification (section Clock insertion) derives the least delay of the 560 um from the clk pin
to the farthest partition pin with repeaters, from the kit's wire figures and the slow Liberty
tables (``scripts/clock_floor.py``): 212 ps (M7) to 229 ps (M6) at the minimum width, 83 to 92 ps
at 0.288 um. With the partition's 179 ps the cap of 300 ps leaves about 120 ps to the partition
pins, which only wide wires could meet.

Attempts
--------

Judged at the clock tree stage from the stage's own report across the hierarchy after timing
repair (``cts_hierarchy.txt``), which counts the partitions' registers as the arrival at their
clk pin plus the view's clock tree path. Clock power is the clock group of ``report_power`` at SS
with default activity, on the stage's database. The floor beside the partition pins is 83 to
92 ps at 0.288 um and 212 ps at the minimum width.

=========================================  ==========  ==========  ==========  ==========
figure (clock tree stage)                  T12         TA1         TA2         TA3
=========================================  ==========  ==========  ==========  ==========
partition pins, SS (ps)                    273-296     299-310     136-149     148-168
partition registers, mean, SS (ps)         462.0       482.1       319.0       334.3
top registers, SS (ps)                     475-496     482-507     274-327     217-288
top registers, mean, SS (ps)               485.5       495.4       304.6       273.6
top registers, mean, FF (ps)               314.4       329.3       196.8       173.1
skew across the hierarchy, SS (ps)         70.3        56.2        73.7        150.2
skew across the hierarchy, FF (ps)         63.8        45.4        50.6        99.1
clock power at SS (mW)                     4.81        5.04        4.67        5.11
builder's buffers                          498         154         74          115
reg_clk buffers at the root                9           5           1           1
hold buffers after repair                  752         1,394       1,537       1,560
setup WNS, SS, after repair (ps)           +21.8       +2.7        +32.5       +40.9
hold WNS, FF, after repair (ps)            +4.3        +4.5        +4.8        +5.7
=========================================  ==========  ==========  ==========  ==========

* TA1 splits the top's 66 clock gates into 307 copies at their groups' medians (``ICGx8DC`` and
  ``ICGx4``) and puts the 988 free registers on 82 leaf buffers, as in the partition, with groups
  held to 40 um of half perimeter, since the top's free registers lie sparse along the spine (a
  first run without that limit gave one leaf buffer registers 500 um apart, at 154 ps from it).
  The builder then grew its tree above the leaf cells and the partitions. The spread of the top's
  registers fell, but the partitions' pins came later, and the builder balanced the top to them.
* TA2 adds a trunk: a ``BUFx24`` root at the clk pin drives a 0.288 um wire on M7 down the centre
  channel to two ``BUFx24`` spine drivers, which drive 0.288 um M6 wires west and east along the
  spine (a rule of the width table's 0.288 um and the spacing table's 0.072 um, layers M6 and
  M7). At each of the four partition columns a ``BUFx16f`` tap drives the two partitions' clk
  pins, and a ``BUFx24`` zone tap the leaf cells of the top nearest that column, below which the
  builder grows a tree.
* TA3 puts eight zone taps evenly along the spine and ``BUFx24`` partition taps. The zones' trees
  came 31 ps earlier, but the trunk, with twice the taps on it, reached the partition pins 12 to
  19 ps later, and the top's registers ran 61 ps ahead of the partitions' (skew 150 ps at SS).

TA2 lowered the insertion most with the skew across the hierarchy within 100 ps at both corners,
and was routed as T13.

T13 routed, and what sign-off saw
---------------------------------

The router kept the rule: the trunk's long M6 and M7 runs are written at 0.288 um. The flow's
extraction put the partition pins at 173 to 207 ps and the top's registers at 349.6 ps mean at SS
(partitions' registers 368.8 ps, skew 77.2 ps at SS and 57.9 ps at FF). The timing ECO needed a
second round of hold repair after rerouting (one port path at -4.0 ps at FF against the inputs'
30 ps guard band), which the ECO stage now runs whenever rerouting leaves a miss.

Sign-off's timing checks on T13 (``--only timing,equiv,routing``) failed::

  FAIL  electrical   10 of 19 items passed
          fail slew/func/TT: 63 pins over; worst clk_zone_tap3/A 0.4529 ns (at most 0.32), clk_partition_tap3/A 0.4523 ns
  FAIL  slack        68 of 72 items passed
          fail hold/func/FF: -0.015196 ns (at least 0), scan_in[16] to u_partition_4/scan_in[0]; 11 of 19338 endpoints miss

Sign-off's parasitics give the 440 um east trunk net 5,797 ohm of wire, 13.1 ohm/um, the
minimum width's figure: the kit's extraction rules hold one width of each layer, and sign-off's
extractor takes that width's resistance for every wire. The outer taps, fed through 290 um of
the side wire, therefore see a slow edge in sign-off, where the flow's extraction, which counts
the drawn width, sees a sharp one. The hold misses at the outer partitions' ports follow from the
same difference. In sign-off the top's registers still came at 405.7 ps mean at SS, against
480.2 ps in ST11. The rest of the slew failures were the register port's flops, which T13's
builder call left without a tree (fixed in the script that followed, then dropped with it).

A trunk that sign-off passes must keep the minimum width's repeater spacing. We checked that at the
clock tree stage (TA4, not routed): a minimum-width trunk with a repeater every 145 um and delay
buffers that brought each column's taps to within 15 ps of the latest reached the tap inputs at
259 to 274 ps, the partition pins at 285 to 299 ps, and the top's registers at 450.3 ps mean
against 464.8 ps for the partitions', with a setup WNS of +0.7 ps after repair. That is no better
than the builder's tree of T12 (partition pins 273 to 296 ps), as the floor's minimum-width row
says. T12 stays.

T12
---

T12 passes every technical check of sign-off (run ST12, in the working build); the run fails only
``record``, whose figures moved with the new partition, and ``levels``, which reads the partition's
run SP10, failed on the same ``record`` check. ``make signoff`` records the figures first.

==========================================  ================  ================
figure (sign-off)                           ST11 (T11)        ST12 (T12)
==========================================  ================  ================
mean clock arrival, top registers, SS       480.2 ps          473.4 ps
same, TT / FF                               377.6 / 319.5 ps  366.2 / 305.4 ps
setup WNS, SS                               +16.0 ps          +52.5 ps
hold WNS, FF                                +2.9 ps           +3.8 ps
power, sustained workload                   265.7 mW          276.4 mW
top's cell area                             6,267.8 um2       5,852.0 um2
==========================================  ================  ================

The flow's figures after its timing ECO: partition pins 237 to 272 ps at SS, the partitions'
registers at 430.6 ps and the top's at 457.2 ps mean, skew across the hierarchy 85.6 ps at SS and
62.1 ps at FF, nine reg_clk buffers at the root. The power rises with the partitions' (SP10), whose
352 gate copies toggle at their inputs on every cycle.

Worst paths of ST12, mode func, from sign-off's reports:

=====  ================================================  ===============================================  ========
check  start                                             end                                              slack
=====  ================================================  ===============================================  ========
setup  ``warp1_ready`` (input port)                      ``u_egress_skid_1.count_q[3]``                   +52.5 ps
setup  ``warp0_ready`` (input port)                      ``u_egress_skid_0.u_out.q[120]``                 +54.8 ps
setup  ``warp0_ready`` (input port)                      ``u_egress_skid_0.u_out.q[127]``                 +55.1 ps
hold   ``u_egress_skid_1.gen_entry[3].u_entry.q[139]``   ``u_egress_skid_1.u_out.q[139]`` (scan input)    +3.8 ps
hold   ``u_spine_egress.gen_half[0].gen_port[1]``        ``u_egress_skid_1.u_out.q[28]`` (scan input)     +4.3 ps
       ``.u_beat.q[4]``
hold   ``u_egress_skid_1.gen_entry[3].u_entry.q[80]``    ``u_egress_skid_1.u_out.q[80]`` (scan input)     +4.8 ps
=====  ================================================  ===============================================  ========

Setup at SS, hold at FF.

Against release 1.0
-------------------

T11 and ST11 are release 1.0's. Sign-off's figures where the run kept them; the worst arrival of
ST11 was not kept, and the flow's reading of both layouts (extracted wires, at SS) stands beside
it. Hold buffers and clock power (the flow's reading at SS with default activity) come from T11
built again at release 1.0's commit.

=========================================  ======================  ======================
figure                                     1.0 (T11, ST11)         1.1 (T12, ST12)
=========================================  ======================  ======================
insertion at SS, mean (sign-off)           480.2 ps                473.4 ps
insertion at SS, worst (sign-off)          not kept                489.4 ps
insertion at SS, mean / worst (flow)       460.5 / 474.8 ps        456.9 / 474.9 ps
insertion at FF, mean (sign-off)           319.5 ps                305.4 ps
insertion at FF, mean / worst (flow)       302.3 / 316.4 ps        293.1 / 305.2 ps
clock power at SS                          5.14 mW                 4.79 mW
hold buffers in the final netlist          8,400                   4,780
top's cells without taps                   41,547                  37,373
power, sustained workload (sign-off)       265.7 mW                276.4 mW
setup WNS, SS                              +16.0 ps                +52.5 ps
hold WNS, FF                               +2.9 ps                 +3.8 ps
=========================================  ======================  ======================

Skew across the hierarchy is in the unit's records (MS3, MS4). T12 differs from T11 only in the
partition, P10 for P9: with it the top needs 3,620 fewer hold buffers and gains 36.5 ps of setup at
the warp ready inputs.
