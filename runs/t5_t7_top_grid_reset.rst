T5 to T7: the top's grid, the reset tree and a wider partition
==============================================================

Run ST1 left two open items that needed new layouts of both levels: static drop at the top (3.03%
on VDD and 3.26% on VSS against 1.8%) and the top's gate-level runs, which failed at the first
clock edge. This record covers the runs that followed, up to the layouts that runs SP3 and ST3
sign off.

Where the drop came from
------------------------

We repeated the drop analysis on the ST1 layout in OpenROAD (``analyze_power_grid``) with the same
instance powers and bump points, and set the resistance of one group of layers near zero at a
time. Drop on VDD at the worst top cell (a neighbour of the clock tree's root buffers in the centre
channel, at 557.4, 134.2) and at the partitions' pins:

==========================  ==============  =====================
layers set near zero        top cell        partition pins
==========================  ==============  =====================
none (ST1)                  3.03%           1.92% to 2.92%
M9, V8, V9                  2.13%           1.07% to 1.90%
M8, V7                      1.72%           0.73% to 1.73%
M7, V6                      2.32%           1.02% to 1.89%
M6, V5, V6                  1.72%           0.57% to 0.69%
M5, V4                      2.11%           1.89% to 2.90%
M1 to M4 and their vias     1.65%           1.92% to 2.88%
M1 to M6                    0.58%           0.63% to 0.70%
==========================  ==============  =====================

Two causes stood out.

* At the partitions, M6 alone was worth more than 2 points. The analysis draws a block's current
  at the centre of each pin shape, and each of the partition's M6 straps was one pin shape (with
  two slivers at its ends), so each partition was fed through 27 points and the current crowded
  along the M6 pins on its way to the top's M7 straps. In the layout the current enters along
  every strap. The partition now writes each strap's pin in pieces of 5.4 um (one M5 pitch). With
  that abstract the same layout read 0.69% to 0.83% at the partitions and 2.54% at the top cell.
* At the top cell the local grid of the spine and channels (M1 to M6) carried most of the drop.
  The top's clock tree puts its root buffers, ten BUFx24 and their first BUFx12f and BUFx16f
  loads, in the centre channel, where the cells draw about 3 W/mm2 over 800 um2, against about
  1 W/mm2 elsewhere in the spine. The spine's M5 (0.12 um) and M6 straps (0.16 um every 12.96 um)
  were the narrowest of the grid.

Trial grids on the same layout, with the split pins, the grid rebuilt and the bump points under the
new M9 straps:

=====  ==========================================================  ========  ==========
trial  grid                                                        top cell  partitions
=====  ==========================================================  ========  ==========
G1     M5 0.216 um every 5.4 um, M6 0.288 um every 6.48 um         1.69%     0.68-0.83%
G2     G1 with M5 every 2.7 um                                     1.21%     0.68-0.82%
G3     G1 with M8 2.0 um every 6.0 um and M9 2.0 um every 12.5 um  1.18%     0.34-0.41%
=====  ==========================================================  ========  ==========

G3 was taken, since it puts the margin into layers that carry no signals. The M8 width is the
kit's limit (MAXWIDTH 2.0 um), and M6 and M7 are at steps of their width tables. Each pad now has
five source points along its M9 strap, 3 um apart, where it had three. In the trials a few rail
pieces at the west edge, where the register port's pins already stood when the grid was rebuilt,
were left unconnected; in the flow the grid is built before the pins, and sign-off's grid check
passed.

T5, the new grid, and the reset tree
------------------------------------

T5 is the top with that grid on partition P6, whose reset stage now clears asynchronously and
whose supply pins are split. Sign-off's drop on T5 at the workload's power::

    PASS  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row hsr_top:ir: remove the row
    Worstcase IR drop: 4.78e-03 V    Percentage drop  : 0.68 %     (VDD)
    Worstcase IR drop: 5.33e-03 V    Percentage drop  : 0.76 %     (VSS)

A whole sign-off of T5 (ST2) was stopped after its crossing, LVS, slack and power checks, which
passed, because the gate-level runs still failed on one start of the final netlist::

    OPEN  gatesim      12 of 24 items passed
            fail final/test=workload: fails from seed3: %Error: hsr_egress_buffer.sv:123:
            Assertion failed in hsr_tb.dut.u_u_partition_2.u_sort_merge.u_egress.pull_of_reserved
    FAIL  crossings    9 of 10 items passed
            fail pending/reset/rst_n: nothing fails under the pending row
            hsr_top:crossings:reset/rst_n: remove the row

The crossing row was removed. In the gate-level runs the partitions are RTL, and the partition's
reset stage, written as ``always_ff @(posedge clk or negedge rst_n)``, never saw a falling edge
when its pin was already low at power-up; it then let the units run their first edge on their
power-up state. The column, partition and in-partition stages are now ``hsr_reset_stage``, which
wraps the kit's ``DFFASRHQNx1``. The cell's model holds the output while the clear is low from
power-up on, as the silicon does.

P7, the partition's width
-------------------------

With the kit cell in the partition, synthesis gave a different netlist, which routed at 54.9% in
the 272.05 um outline, outside the band of 53.5% to 54.5%. The width was derived again from that
routed area (the plan, section Partition outline): 276.59 um, with the height kept. P7 routes at
53.7%, with setup +38.4 ps and hold +8.7 ps at FF in the flow's timing.

T6 and T7, routing the wider top
--------------------------------

The die grew to 1,142.3 um and the channels to 11.99 um. The first global route of the top then
left one gcell edge two M5 tracks short, in three attempts at three places:

=======================================================  ================================
attempt                                                  tightest gcell, first route
=======================================================  ================================
grid as in T5 (M5 straps 0.216 um)                       (549.5, 103.7), centre of spine
M5 straps back to 0.12 um                                (176.7, 122.0), partition 0 pins
as above, placement density 0.5 instead of 0.6           (134.5, 123.1), beside partition
                                                         0's clk pin
=======================================================  ================================

The density attempt was a guess and changed nothing, so it was dropped. A congestion report of the
route named the cause: ``clknet_leaf_2_clk``, a leaf net of the tree that drives the clk pins of
partitions 2 and 6, needed three tracks where its double-spaced rule met the pin field at partition
6's clk pin, and the gcell had two. The four leaf nets that drive the partitions' clk pins now take
the default rule (T7). Both routes of the stage are then without overflow, and detailed routing
ends with no violation. The M5 straps stay at 0.12 um, which the drop's margin allows.

Results
-------

=====================  =================  =================
figure                 T5                 T7
=====================  =================  =================
die                    1,123.5 x 224.9    1,142.3 x 224.9
overflow               0                  0
router violations      0                  0
setup, SS (flow)       +37.4 ps           +31.9 ps
hold, FF (flow)        +0.2 ps            0.0 ps
skew across levels,    51.1 ps            55.4 ps
SS (flow)
top cells              40,639             40,028
=====================  =================  =================

The flow's hold figure at FF is its own, with estimated parasitics after routing; sign-off's
extracted figure is in the run table.
