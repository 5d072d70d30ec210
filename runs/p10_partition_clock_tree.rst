P10: the partition's clock tree
===============================

Up to P9 the builder grew the partition's whole clock tree from the clk pin, and sign-off put the
registers' mean clock arrival at 195.8 ps at SS (run SP9) against the specification's 180 ps. P10
designs the tree around the clock gates. The mean arrival at SS on the routed partition is now
179.3 ps, from the flow's own extraction, which read P9 at 196.2 ps where sign-off read 195.8 ps.

Reading the tree of P9
----------------------

``flow/lib/clock_reading.tcl`` walks the tree from the clk pin and times it at one corner, the
arrivals taken midway between early and late as sign-off takes them for the mean. Its output for
the routed P9 at SS is ``p9_partition_clock_gates.txt``: a row for each clock gate with its size,
its registers, its distance from their median, their spread, and the arrivals at the gate's input
and output and at its registers.

* All 132 gates are ``ICGx1``. They clock 28 to 289 registers each, 10,051 of the 12,386
  registers; 36 gates hold 6,463 of them.
* Placement had already left each gate near its registers: 5.0 um from their median on average,
  27.9 um at most. Their registers spread over 41 um on average and up to 70 um.
* Every gate sits two buffers from the pin (the root ``BUFx24`` and a leaf ``BUFx12f``), and
  drives two buffer levels of its own (a ``BUFx24`` and leaf ``BUFx12f``), so a gated register is
  five cells from the pin. The 2,335 free registers are four buffers deep.

Stages to the latest register at SS::

  clkbuf_0_clk             BUFx24      10.8 ps
  clkbuf_leaf_2_clk        BUFx12f     68.5 ps
  u_row_writer...u_icg     ICGx1      110.2 ps
  clkbuf_0__13199_         BUFx24     139.0 ps
  clkbuf_leaf_3__13199_    BUFx12f    180.9 ps
  ...u_data.q[90]          SDFHx1     210.9 ps

The gate and the levels behind it took 65 to 106 ps (mean arrival at the registers less the
arrival at the gate's input), more than half of the insertion. The gates' own distance was not
the cause; their drive was.

Design
------

``flow/lib/clock_gates.tcl`` runs before the tree is built:

* Each gate is split by location into copies that share its clock, enable and test enable, one
  for each group of at most 32 registers. Groups come from cuts across the longer side of the
  registers' bounding box, so they are compact. Each copy stands at its group's median, and is
  sized for it: ``ICGx8DC`` drives 32 registers and its wire at about 32 ps and a 37 ps slew at
  SS by its Liberty tables, where ``ICGx5`` gives 49 ps and 60 ps.
* The free registers get leaf buffers (``BUFx12f``, about the gate's delay at that load) in the
  same groups.
* The builder then grows the tree only on the clk net (``-clk_nets``), so it puts nothing behind
  the gates and leaf buffers, and every register is one leaf cell from that tree.

Equivalence and the rtl check prove the copies (SP10 below), and the scan shift check passes on
the final netlist with its 352 gates.

Attempts
--------

Judged at the clock tree stage on the stage's own database, with the reading at each corner
(estimated wires, as the stage uses them). Clock power is the clock group of ``report_power`` at
SS with default activity. Hold buffers are those that the stage's repair inserted.

====================================  ==========  ==========  ==========  ==========
figure (clock tree stage)             P9          PA1         PA2         PA3
====================================  ==========  ==========  ==========  ==========
clock gates                           132 x1      352 x8DC    352 x8DC    515 x5
leaf buffers of free registers        none        none        73 x12f     98 x6f
builder's buffers                     609         734         52          34
mean insertion, SS (ps)               205.3       238.4       189.6       192.9
worst insertion, SS (ps)              220.6       245.3       205.7       217.2
mean insertion, FF (ps)               126.3       148.3       116.4       119.6
worst insertion, FF (ps)              139.5       154.8       132.8       148.7
spread of registers, SS / FF (ps)     35.7 / 27.9 11.9 / 11.6 25.0 / 24.4 46.4 / 45.6
clock power, SS (mW)                  5.81        7.64        5.50        4.62
hold buffers after repair             2,086       2,039       2,130       1,462
setup WNS, SS, after repair (ps)      +34.4       +29.4       +42.7       +47.4
hold WNS, FF, after repair (ps)       +9.4        +9.9        +10.0       +10.0
====================================  ==========  ==========  ==========  ==========

* PA1 split and sized the gates but let the builder grow the whole tree. It treated the 352
  gates' inputs (5.7 fF each) as a large load, built three buffer levels above them and still
  put leaf buffers behind most gates (714 leaf buffers, depth 6 to 7). The gated registers ended
  33 ps later than in P9.
* PA2 added the leaf buffers and kept the builder to the clk net. The tree above the leaf cells
  is a root and two levels (``clkbuf_0``, ``clkbuf_2_*``, ``clkbuf_leaf_*``), about 48 ps a stage,
  and the gate and its wire take 30 to 43 ps.
* PA3 tried groups of 24 with ``ICGx5``, whose input is 2.1 fF against 5.7 fF, to lighten the
  levels above the gates. The gates were too weak for their wire: the page reader's copies took
  91 ps from input to registers, and the spread doubled.

PA2 was routed.

Routed result
-------------

P10 is PA2 through routing, the fast-corner hold stage and fill. The reading of the final database
with the flow's extraction (``p10_partition_clock_gates.txt``):

=========================================  ================  ================
figure                                     P9                P10
=========================================  ================  ================
mean insertion, SS                         196.2 ps          179.3 ps
worst insertion, SS                        210.9 ps          191.6 ps
mean insertion, FF                         121.9 ps          110.7 ps
worst insertion, FF                        134.5 ps          123.0 ps
spread of registers, SS                    34.8 ps           22.0 ps
clock power, SS, default activity          5.71 mW           5.41 mW
cells without taps (final)                 40,152            39,680
utilization                                53.7%             53.9%
=========================================  ================  ================

The stages to the latest register at SS are now the root (8.6 ps), ``clkbuf_2_0__f_clk``
(56.4 ps), ``clkbuf_leaf_5_clk`` (103.7 ps), the gate (152.4 ps) and the register (191.6 ps).

The mean is 0.7 ps inside the cap. The reading matched sign-off's on P9 within 0.4 ps (196.2
against 195.8 ps, and 195.9 ps with sign-off's own parasitics), and sign-off's figure for P10
is in the SP10 record below.

Sign-off of P10
---------------

The whole sign-off of P10 in the working build (run SP10) passed every technical check. It failed
only ``record``, which compares the run's figures with ``runs/signoff.csv``: the power on the
sustained workload rose from 30.72 to 32.10 mW, beyond the 2% band. ``make signoff`` records
the figures before it compares. Sign-off's mean clock arrival at SS is 179.6 ps, so the partition
meets its share of the cap, by 0.4 ps.

Worst paths of SP10, mode func, from sign-off's reports:

=====  ==============================================  ===========================================  ========
check  start                                           end                                          slack
=====  ==============================================  ===========================================  ========
setup  ``u_page_reader.run_index[1]``                  ``u_sort_merge.u_sorter.u_middle.q[106]``    +57.9 ps
setup  ``u_page_reader.run_index[1]``                  ``u_sort_merge.u_sorter.u_middle.q[73]``     +58.0 ps
setup  ``u_page_reader.run_count[5]``                  ``u_sort_merge.u_sorter.u_middle.q[121]``    +59.7 ps
hold   ``rst_n`` (input port)                          ``reset_done``                               +1.3 ps
hold   ``ingress0_data[15]`` (input port)              ``lane_data[15]``                            +1.4 ps
hold   ``ingress2_data[5]`` (input port)               ``lane_data[101]``                           +1.5 ps
=====  ==============================================  ===========================================  ========

Setup at SS, hold at FF. The worst hold ends at the input ports, as on P9 (+3.1 ps).

Against release 1.0
-------------------

P9 and SP9 are release 1.0's; P9's hold buffers and clock power come from the same commit built
again (the flow repeats exactly). Mean and worst insertion are sign-off's, midway between early
and late; clock power is the flow's reading at SS with default activity.

=========================================  ================  ================
figure                                     1.0 (P9, SP9)     1.1 (P10, SP10)
=========================================  ================  ================
insertion at SS, mean / worst              195.8 / 210.0 ps  179.6 / 192.6 ps
insertion at FF, mean / worst              122.0 / 134.4 ps  111.2 / 124.2 ps
spread of the registers at SS              34.0 ps           22.5 ps
clock power at SS                          5.71 mW           5.41 mW
hold buffers in the final netlist          3,514             3,356
cells without taps                         40,152            39,680
power, sustained workload (sign-off)       30.72 mW          32.10 mW
setup WNS, SS                              +47.1 ps          +57.9 ps
hold WNS, FF                               +3.1 ps           +1.3 ps
=========================================  ================  ================

Skew across the hierarchy is in the unit's records (MS3 for 1.0, MS4 for 1.1). The sustained
power rose by 1.38 mW. The rise was not split by cell: sign-off's clock group on SP10 is 3.50 mW,
and SP9's report was not kept. Every gate copy takes the clock at its input on every cycle, and an
``ICGx8DC``'s input is 2.7 times an ``ICGx1``'s, so the 352 copies are the likely cause.
