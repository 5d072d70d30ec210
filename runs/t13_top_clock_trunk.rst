T12 and T13: the top's clock trunk
==================================

T12 is the top of T11's flow built on the partition P10, whose registers now lie 179 ps behind its
clk pin. The builder's tree still reached the partitions' clk pins at 273 to 296 ps at SS, five
buffer stages of minimum-width wire, and balanced the top's registers to the partitions' at 485 ps.
T13 replaces the top of that tree by a designed trunk with wide wires, and its registers are
clocked at 350 ps and the partitions' at 369 ps at SS after routing.

The floor
---------

The specification (section Clock insertion) derives the least delay of the 560 um from the clk pin
to the farthest partition pin with repeaters, from the kit's wire figures and the slow Liberty
tables (``scripts/clock_floor.py``). At the minimum width no layout does better than 212 ps (M7)
to 229 ps (M6). At 0.288 um one ``BUFx24`` drives the whole length in 83 to 92 ps. With the
partition's 179 ps the cap of 300 ps leaves about 120 ps to the partition pins, so only wide trunk
wires can meet it. T9's trunks were routed at the minimum width (its record, section Attempts).

Attempts
--------

Judged at the clock tree stage from the stage's own report across the hierarchy after timing
repair (``cts_hierarchy.txt``), which counts the partitions' registers as the arrival at their
clk pin plus the view's clock tree path. Clock power is the clock group of ``report_power`` at SS
with default activity, on the stage's database. The floor is 83 to 92 ps to the farthest pin.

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
* TA2 adds the trunk: a ``BUFx24`` root at the clk pin drives a 0.288 um wire on M7 down the
  centre channel to two ``BUFx24`` spine drivers, which drive 0.288 um M6 wires west and east along
  the spine (rule ``clock_trunk``, width and spacing from the kit's tables, layers M6 and M7). At
  each of the four partition columns a ``BUFx16f`` tap drives the two partitions' clk pins, and a
  ``BUFx24`` zone tap the leaf cells of the top nearest that column, below which the builder grows
  a tree. The trunk and the partition taps are kept out of the builder's and the repairs' reach.
* TA3 puts eight zone taps evenly along the spine and ``BUFx24`` partition taps. The zones' trees
  came 31 ps earlier, but the trunk, with twice the taps on it, reached the partition pins 12 to
  19 ps later, and the top's registers ran 61 ps ahead of the partitions' (skew 150 ps at SS).

TA2 is the only attempt that lowers the insertion with the skew across the hierarchy within
100 ps at both corners, and was routed as T13. The trunk's register path at SS, on the routed
layout with the flow's extraction::

  clk_trunk_root           BUFx24       4.0 ps
  clk_trunk_west           BUFx24      46.5 ps
  clk_partition_tap0       BUFx16f    155.7 ps
  u_partition_0 (clk pin)             206.8 ps

The spine stage takes 109 ps for 433 um, against 70 ps for that length in the floor's terms; the
routed wire's capacitance is more than the minimum-width figure that the floor assumes, and it
reaches the taps through via stacks from M6. The root's stage takes 42 ps, and the partition tap
51 ps for two pins 19 um away.

Routed result
-------------

The timing ECO stage now repairs hold again from the routed result when rerouting leaves a miss:
T13's first round left one port path (``scan_in[16]`` to ``u_partition_4``) at -4.0 ps at FF
against the 30 ps input guard band, and the second round closed it. The reg_clk root keeps one
buffer as the port's driver, since reg_clk now needs no delay to reach clk's mean arrival.

==========================================  ================  ================
figure (flow's extraction)                  T12               T13
==========================================  ================  ================
partition pins, SS                          237 to 272 ps     173 to 207 ps
partition registers, mean, SS               430.6 ps          368.8 ps
top registers, mean, SS                     457.2 ps          349.6 ps
top registers, mean, FF                     293.3 ps          227.8 ps
skew across the hierarchy, SS               85.6 ps           77.2 ps
skew across the hierarchy, FF               62.1 ps           57.9 ps
reg_clk buffers at the root                 9                 1
setup WNS, SS, after the ECO                +44.9 ps          +32.3 ps
hold WNS, FF, after the ECO                 +2.5 ps           +0.0 ps
==========================================  ================  ================

The FF hold figure is the flow's, with the inputs' 30 ps guard band; sign-off has no band.
Sign-off's figures for T13 are in its own record (ST13).

What limits the cap
-------------------

The mean across both levels is about 360 ps at SS against 300 ps. The partition takes 179 ps, so
the top would have to reach its partition pins in 120 ps; the floor for the farthest pin is 83 to
92 ps at this width, and T13 reaches it in 207 ps. The difference lies in the spine stage's wire
(109 ps against the floor's 70 ps), the root's stage and the partition tap (93 ps together), which
the floor leaves out. The top's own registers follow the partitions within the skew limit.
