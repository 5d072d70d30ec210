T9: the top's clock trunk
=========================

Up to T8 the builder grew the top's whole tree from the clk pin. At the clock tree stage of T8 it
used 599 buffers, with ten ``BUFx24`` roots side by side in the centre channel, where the T5
record traced the top's drop hot spot. The figures of that tree, from the flow's hierarchy report:

* the partitions' clk pins at 293 to 311 ps at SS, their registers (pin plus the view's clock
  tree path) at 456 to 525 ps, mean 491 ps,
* the top's 8,582 registers at 503 to 528 ps, mean 511 ps (472 ps after routing),
* skew across the hierarchy 72.1 ps at SS and 57.7 ps at FF (73.1 and 59.4 ps after routing).

The specification (section Clock insertion) caps insertion at 300 ps at SS, of which 180 ps inside
a partition, and skew across the hierarchy at 100 ps. T9 tried to replace the top of that tree by
a trunk that the flow builds and places itself. The best attempt failed sign-off's slack and clock
checks and doubled the skew across the hierarchy, so it was not adopted: the flow keeps T8's tree,
and the trunk's scripts were not committed. This record keeps the attempts for the next one.

The trunk
---------

The partitions' clk pins stand in four columns (x = 138.3, 426.9, 715.4 and 1004.0 um), a north
and a south pin each, 38 um apart across the spine. The clk pin is on the north edge at the head
of the centre channel. The trunk is an H-tree over the columns, so every partition pin has the
same wire length and the same five buffers behind it:

================================  ======================  =================  =================
stage                             cell                    place (um)         arrival at SS
================================  ======================  =================  =================
root, head of the centre channel  ``BUFx24``              571.2, 221.9       35 ps
centre, one per half              ``BUFx24``              568.4 and 574.2    86 ps
repeat, over the inner columns    ``BUFx24``              426.9 and 715.5    146 ps
branch                            ``BUFx24``              282.6 and 859.7    211 ps
partition tap, one per pin        ``BUFx12f``             column, 2.5 um     276 to 278 ps
                                                          from the pin
================================  ======================  =================  =================

Arrivals are the clock tree stage's estimates of the chosen run. The root wire runs 110 um down
the channel on M7, and the spine wires 140 to 290 um on M6. The trunk nets reach no register, so
the flow gives nets of that kind the layers M6 and M7 and a rule of double spacing. With those
layers each trunk net is one M6 wire in the spine, at most two side by side, against the spine's
525 free M6 tracks. No two trunk cells share a site. The two centre buffers stand 5.8 um apart
in the spine rather than in the channel.

The top's registers and clock gates hang on zone taps (``BUFx16f``) at the columns, one for the
clock gates and one for the free registers of each column's zone. The builder grows a tree below
each zone tap and below each clock gate. After the tree, delay cells (``BUFx4``) in front of the
taps bring each group's mean arrival at SS (each zone tap's registers, and the partitions'
registers through the view) to within 16 ps of the latest group's.

Attempts
--------

We judged each run at the clock tree stage, from the stage's own reports after timing repair
(``cts_hierarchy.txt``, ``cts.summary.txt``, ``cts.rpt``). C1 and the first runs of C2 stopped
before that point and are described below the table.

====================================  ==========  ==========  ==========  ==========  ==========
figure (clock tree stage)             T8 tree     C2          C3          C3g         C3s
====================================  ==========  ==========  ==========  ==========  ==========
partition pins, SS                    293-311     273-277     230-234     231-232     277-279
partition registers, mean, SS         491.3       457.6       414.7       414.8       461.5
top registers, SS                     503-528     358-563     334-553     354-490     404-540
top registers, mean, SS               511.0       443.0       429.1       410.3       460.9
skew across the hierarchy, SS         72.1        205.8       219.3       136.6       136.7
skew across the hierarchy, FF         57.7        143.5       143.6       90.9        104.1
builder's buffers                     599         540         540         523         523
trunk and delay cells                 0           22 + 23     22 + 13     23 + 14     23 + 16
clock power at SS (mW)                5.04        4.98        4.96        4.81        4.82
setup WNS, SS, after repair (ps)      +10.8       +18.5       +26.1       +30.4       +21.5
hold WNS, FF, after repair (ps)       +6.0        +7.1        +7.0        +6.4        +4.5
hold cells                            700         1,571       1,493       1,605       1,991
====================================  ==========  ==========  ==========  ==========  ==========

Clock power is the clock group of ``report_power`` at SS with default activity, on the stage's
database.

* C1, one zone tap a column for the top's registers and gates together. The trunk's partition taps
  ended at 240 to 242 ps. The zone trees ended at 322 to 484 ps against 425 ps for the partitions,
  because nearly every top register (about 7,700 of 8,582) sits behind one of the 66 clock gates,
  and the builder grew each gated branch on its own. The balancing loop then chased a rising target
  with delay cells of 31 to 40 ps against an 8 ps window and was stopped. No further figures.
* C2, separate taps for the gates and the free registers, with the trunk's nets on M6 and M7. The
  same run with M4 to M7 (C2L) put the partition taps 10 ps later (241 to 245 ps against 231 to
  235 ps), so the upper layers were kept. The first C2 run stopped in the same loop, which now keeps
  its target fixed. Balanced, C2 ended with the gates of the inner zones as the latest group
  (450 ps), and the top's registers spread over 206 ps.
* C3, the gate taps of the inner columns on the repeat nets, one trunk stage earlier. The group
  means came within 26 ps of one another, but the top's registers still spread over 219 ps. A
  look at the placement showed why. Placement leaves a clock gate next to its enable logic, and
  some gates stood more than 300 um from the registers that they clock (the gate of
  ``u_spine_ingress.gen_column[0].u_lanes`` at x = 534 um, its 196 registers at 172 to 372 um).
* C3g, C3 with each clock gate moved to the median of its registers before the tree. The top's
  spread fell from 219 to 137 ps, and the mean to 410 ps. Setup and hold were met after repair.
* C3s, C3g with the trunk's rule changed to double spacing alone. C3g's rule of double width
  and spacing was not kept by the router: the kit's width table on M6 and M7 steps from 0.032 to
  0.16 um, so every long trunk wire of the routed C3g was written as taper, at the least width and
  without the extra spacing, and the estimate of the clock tree stage, which counted the double
  width, was 30 ps early at the partition pins. With spacing alone the rule holds on every trunk
  wire, and the estimate is 14 to 21 ps late against the flow's extraction of the routed layout.

C3s is the chosen run. It is the only one whose trunk is routed as the flow describes it, and its
routed layout balances the two levels (offset +3.2 ps at SS).

Routed result of C3s
--------------------

Global routing ended with no overflow in both routes, and detailed routing with no violation. The
timing ECO changed three cells and six nets. Flow summary after the ECO:

==============  ==========  ==========  ==========
scene           setup WNS   hold WNS    TNS
==============  ==========  ==========  ==========
SS              +14.4 ps    +17.9 ps    0
FF              +234.6 ps   +2.8 ps     0
scan_shift_SS   +198.5 ps   +17.9 ps    0
scan_shift_FF   +542.9 ps   +2.8 ps     0
mbist_SS        +14.4 ps    +17.9 ps    0
mbist_FF        +234.5 ps   +2.8 ps     0
==============  ==========  ==========  ==========

Clock figures after the ECO against T8 after its ECO (``eco_hierarchy.txt``):

==========================================  ================  ================
figure                                      T8                C3s
==========================================  ================  ================
partition pins, SS                          250.3 to 268.0    257.8 to 263.6
partition registers, mean, SS               449.0             444.2
top registers, SS                           448.8 to 484.7    391.4 to 525.9
top registers, mean, SS                     471.7             447.4
offset, top against partitions, SS          +22.7             +3.2
skew across the hierarchy, SS               73.1              134.6
skew across the hierarchy, FF               59.4              100.4
hold cells in the final netlist             5,582             5,339
utilization                                 82.8%             82.9%
==========================================  ================  ================

The trunk wires of the routed C3s are on M6 (140 to 290 um a net) and M7 (the 110 um root wire
and the drops to the taps), each with the rule kept.

Partial sign-off of C3s
-----------------------

We ran the slack, clocks, electrical and routing checks on the routed C3s. Electrical (19 of 19)
and routing (6 of 6) pass. Routing held the nets with a non-default rule to the LEF's spacing, not
to the rule's, so the trunk's double spacing is not checked. Slack and clocks fail, where ST3
passed both on T7::

    FAIL  slack        61 of 72 items passed
            fail setup/func/SS: -0.06369 ns (at least 0), warp1_ready to u_egress_skid_1.count_q[1]$_SDFF_PP0_/D; 33 of 19101 endpoints miss
            fail hold/func/FF: -0.052681 ns (at least 0), u_spine_control.mbist_done[6]$_SDFF_PP0_/QN to u_egress_skid_1.gen_entry[6].u_entry.q[145]$_SDFF_PP0_/SI; 179 of 19097 endpoints miss
            fail hold/scan_shift/SS: -0.10234 ns (at least 0), u_register_block.core_rdata[16]$_SDFFE_PP0P_/QN to u_register_block.reg_rdata[16]$_DFFE_PP_/D; 142 of 19099 endpoints miss
    FAIL  clocks       18 of 24 items passed
            fail port_skew/func/SS/clk: 0.10249 ns (at most 0.05), u_spine_egress.gen_half[1].gen_port[0].u_beat.q[118]$_SDFF_PP0_/CLK at 0.4616, mean 0.3591; 65 of 789 port registers over

Hold misses at every corner, setup at SS on one input port's paths, and port skew in func and
mbist at all three corners. The worst hold path at FF shows the cause. Its launching register
hangs on a free tap behind two delay cells and is clocked at 166 ps, and its capturing register
hangs behind a clock gate and is clocked at 248 ps. The groups were balanced by their means at
SS in the flow's estimate, and neither the spread inside a group nor the FF corner was part of the
balance. Sign-off's extraction also puts the top's mean at SS at 359 ps, where the flow's estimate
after the ECO read 447 ps.

What fails and what was not tried
---------------------------------

* Sign-off's slack and clocks checks fail (above), so C3s cannot replace T8 as it stands.
* Skew across the hierarchy is 134.6 ps at SS and 100.4 ps at FF, over the 100 ps limit and
  about twice T8's. The means are balanced, but the top's own registers spread over 135 ps. The
  builder balances each gate's branch on its own below a zone tap, and after the gates moved the
  spread comes from gates whose registers span up to 200 um of spine and from the coarse delay
  cells: a ``BUFx4`` in front of a tap adds 31 to 48 ps, so one group can end up to 30 ps past the
  target (``clk_gates_0``, 446.5 ps before and 490.6 ps after its cell, against 466.0 ps).
* Insertion is 391 to 526 ps at the top's registers and 416 to 473 ps at the partitions', against
  300 ps. The trunk alone takes 258 to 264 ps to the partition pins after routing. Each of its
  five stages costs 35 to 66 ps at SS, and the H-tree runs about 560 um from the clk pin to every
  partition pin, because the inner columns are reached by way of the branch points.
* Not tried: balancing each clock gate's branch against the others with delay cells in front of
  its clock pin, a finer delay cell for the taps, one gate per cluster for the widest gated
  branches, a trunk that reaches the inner columns directly with the length made up by delay,
  and the inner gate taps back on the branch nets. Since the gates moved, those taps end early
  and took three delay cells each in C3s. A run of C3s with a 20 ps window gave the same routed
  figures.
* The timing ECO stage still sets the clock nets' layers to M4 to M7. It left the trunk alone in
  C3s, but a later ECO that reroutes a trunk net would not keep it on M6 and M7.

The partition's own clock tree
------------------------------

We read the partition's clock tree stage and routed reports and its final database (in a scratch
session). The clk pin sits at the middle of the spine edge (x = 138.3 um), and one ``BUFx24`` root
stands 25 um above it. Below the root, one level of leaf buffers (``BUFx12f`` to ``BUFx24``)
reaches the whole 277 by 93 um outline. All 132 clock gates are ``ICGx1`` and hang on that level,
88 um from the pin on average. Every gate drives buffers only, never a register, so each gated
register is four cells from the pin (root, leaf buffer, gate, buffer). The free registers are four
buffers deep as well. Of the 12,390 sinks, 10,051 registers are behind a gate.

In the routed partition the registers are clocked 190.3 to 230.9 ps after the pin (late arrival),
the free ones at 200.9 ps mean, the gated groups at 204.5 to 229.4 ps mean and all registers at
215.3 ps mean. At its clock tree stage the tree reached the clock gates 124.9 ps before the last
register, so the gate and the buffer level below it take up to about 125 ps, more than half of the
insertion. The view's clock tree path, which the top reads, is 158 to 209 ps at the 16 ps pin slew
of C3s (183 ps midway) and 163 to 214 ps at the 35 ps of T8 (189 ps midway). We found no 196 ps
figure in these reports. Whichever mean is taken, it lies over 180 ps because every register is
four cells deep and the gated branches are the slow half of the path.

Bringing the mean under 180 ps takes 10 to 35 ps off the gated branches, which hold four fifths of
the registers. We expect either of two changes to do that, though neither was run:

* Let the gate drive its registers. ``ICGx1`` cannot drive 16 to 289 registers itself, so the
  builder puts a buffer level behind every gate. A stronger gate (``ICGx4`` and ``ICGx5`` have the
  same pins) could drive a cluster of registers on its own, as the leaf buffers drive up to 64, and
  the gated branches would lose one level, roughly 30 to 45 ps at SS. Gates wider than one cluster
  then need one copy a cluster.
* Place the clock gates near their registers and feed them from a short trunk from the pin. The
  gates stand where placement leaves them and take their clock from the leaf level. Moving them to
  their registers shortens the buffer level below them, as it did at the top (C3g, where the top's
  spread fell by 82 ps), and the leaf level above them can then be a few strong buffers along the
  spine edge.

The partition flow was not changed.
