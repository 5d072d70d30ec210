T8: the cells that layout adds to the top
=========================================

The routed top of run T8 (final on P8) holds 38,491 cells without fill and taps. Its synthesized
netlist holds 23,525. Layout added 15,312 cells and removed 346 synthesized gates, a net growth of
14,966 cells, or 64%. The requirements' estimate for the top's own logic is 17,000 cells, and the
plan in the specification, section Sizing, is 40,000. We broke the added cells down by class,
stage and region so that any later attempt to recover cells starts from measured figures.

Counting
--------

``scripts/count_added_cells.py`` generated the figures below. It reads the synthesized netlist, the
final netlist and the components of the final DEF and of each earlier stage's DEF, all from
``build/hsr_top``::

  lef=$FLOW_HOME/platforms/asap7/lef
  python3 scripts/count_added_cells.py \
    --lef $lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $lef/asap7sc7p5t_28_R_1x_220121a.lef \
    --lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef --lef build/hsr_partition/hsr_partition.lef \
    --synth build/hsr_top/synth.v --netlist build/hsr_top/final.v --def build/hsr_top/final.def \
    --stage place=build/hsr_top/placed.def --stage cts=build/hsr_top/cts.def \
    --stage groute=build/hsr_top/groute.def --stage route=build/hsr_top/routed.def \
    --stage eco=build/hsr_top/eco.def

A cell counts as added when its instance name is absent from the synthesized netlist. The scan swap
keeps each flip-flop's name, so the 8,627 scan flip-flops count as synthesized cells and add no
cells, only area. The classes follow the names that the flow gives, in this order:

* tie cells, by master (``TIEHI``, ``TIELO``),
* clock tree: ``clkbuf_*``, the ``reg_clk_delay`` buffers at the root of ``reg_clk``, and any
  other cell that drives a ``clknet_*`` net,
* scan and lock-up: ``scan_lockup_*`` and ``scan_out_buffer_*`` from the chain stitching,
* port buffers: ``input*`` and ``output*`` from the port buffering at placement, and
  ``port_buffer_*`` for the inputs under case analysis,
* hold buffers: ``hold*``,
* restructured gates: ``remap*``, which replace most of the 346 removed gates,
* spine repeaters: every other buffer or inverter whose net, followed through the added buffers
  and inverters, starts or ends at the allocator, the spine ingress, the spine egress, the warp
  arbiter or a partition pin,
* other repair: the rest.

The region is taken from the cell's centre and the partitions' placements: the spine between the
two partition rows, the two centre channels, and the other channels. No added cell lies elsewhere,
since the partitions reach the die's edges. A cell is near a partition when it lies within 5 um of
one. The stage is the first stage whose DEF holds the cell.

Added cells
-----------

==================  ======  ========  ======  ========  ========  =========  =========================
class               cells   area      spine   centre    other     near a     stage
                            (um2)             channels  channels  partition
==================  ======  ========  ======  ========  ========  =========  =========================
spine repeaters     6,830   627.6     6,735   33        62        965        placement 6,476, clock
                                                                             tree 347, global route 7
hold buffers        5,582   446.6     5,239   340       3         747        clock tree 700, global
                                                                             route 4,882
clock tree          609     176.8     576     33        0         85         clock tree
port buffers        470     40.9      50      356       64        381        placement
tie cells           24      1.0       24      0         0         0          placement
scan and lock-up    11      1.2       11      0         0         1          placement
restructured gates  364     42.3      324     40        0         71         placement 168, clock
                                                                             tree 183, global route 13
other repair        1,422   131.4     808     586       28        698        placement 1,111, clock
                                                                             tree 311
total               15,312  1,467.8   13,767  1,388     157       2,948
removed gates       -346    -31.5
==================  ======  ========  ======  ========  ========  =========  =========================

The added cells are 40% of the top's cells but only 24% of its cell area (1,467.8 of 6,000.9 um2
without taps), since nearly all of them are small buffers. The detailed route and the ECO added
none. The ECO of T8 added, resized or moved no cell (``eco_changes.rpt``) and removed 120 dangling
buffers, so the stage reports show 14,484 buffers after routing and 14,364 after the ECO.

The script also sorts the buffers of each class by the units at the two ends of the net that they
buffer, with the nets followed through the added buffers and inverters. The first of these groups
that matches is taken: the warp arbiter's announcements and pulls, the spine egress, the spine
ingress with the allocator, other partition pins, the register port, the hit ports and hit
ingress, and the warp ports with the egress skid buffers.

The spine repeaters sit on the broadcast buses from the allocator to the column stages and lane
selectors (3,158), on the beat buses from the partitions through the spine's egress stages (3,000),
on the beat announcements and pulls (187), and at other partition pins (485). Most were placed
before the clock tree, when repair buffered the long spine wires, and only 7 came with the repair
on global routes.

=============================  ============  ============
path                           hold buffers  other repair
=============================  ============  ============
spine egress                   3,521         0
spine ingress                  398           3
announcements and pulls        26            0
other partition pins           53            0
warp ports, egress skids       691           912
hit ports and hit ingress      528           202
register port                  272           253
other                          93            52
total                          5,582         1,422
=============================  ============  ============

Of the 3,521 hold buffers on the spine egress paths, 3,399 came with the repair on global routes
and 122 with the clock tree stage, counted in a separate pass with the script's grouping over the
stage DEFs. Other repair lies mostly at the top's ports.

Stages
------

The flow's own cell reports (``reports/*_cells.rpt``) give the counts by kind after each stage. The
buffer kind counts ``BUF`` and ``HB`` masters only, so inverters count as logic.

==============  ======  ==========  =======  ======
stage           logic   sequential  buffers  total
==============  ======  ==========  =======  ======
synthesis       14,816  8,709       0        23,525
placement       14,892  8,709       12,081   35,682
clock tree      15,420  8,709       9,596    33,725
global route    15,418  8,709       14,484   38,611
detailed route  15,418  8,709       14,484   38,611
ECO, final      15,418  8,709       14,364   38,491
==============  ======  ==========  =======  ======

At the clock tree stage the buffer count fell by 2,485. The stage added 1,413 buffers (the clock
tree, 700 hold buffers and repair) and took out 3,898 of the buffers that placement had added.

Not counted
-----------

* Run T7, the layout of run ST3, held 40,028 cells, 1,537 more than T8. Its database is no longer
  in the build, so the difference between the two was not broken down.
* A repeater that serves both a spine bus and another path counts once, as a spine repeater. A
  buffer whose net joins two path groups counts in the earlier group, and a path through
  synthesized logic is not followed further, so the path table shows where the buffered nets end
  and not the whole timing path.
* Cells inside the partitions are not part of this record. The same script on P8 gives 6,523
  added and 225 removed cells, mostly hold buffers (3,506) and other repair (1,853).
