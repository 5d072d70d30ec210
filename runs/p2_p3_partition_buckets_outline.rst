P2 and P3: the partition with 12 buckets, and its final outline
===============================================================

Both runs are ``make hsr_partition-final`` from synthesis, 4 threads, about 1 min 45 s each, on the
RTL with ``BUCKETS`` at 12.

P2 used the 279.07 x 96.12 um outline that had been derived from the placed area of P1 plus 10%
for the tree and repair. Fewer buckets and less growth than assumed from placement to routing
(5.5%) left it at 51.0%, under the 54% target. The outline was then derived from P2's routed
area, as the specification's floorplan section shows, and P3 ran in 272.05 x 93.42 um.

Figures
-------

=====================================  ==================  ==================
item                                   P2                  P3
=====================================  ==================  ==================
outline (um)                           279.07 x 96.12      272.05 x 93.42
cells, no taps or fill                 38,088              37,844
standard-cell area with taps (um2)     7,543               7,490
utilization                            51.0%               53.6%
setup WNS at SS, after routing         +45.9 ps            +54.4 ps
hold WNS at FF, after routing          +5.2 ps             +2.8 ps
global-route overflow                  0                   0
router violations                      0                   0
=====================================  ==================  ==================

Slacks are the flow's own, with extracted wires, SS and FF loaded together; TNS is 0 in every mode.
The clock reaches the registers between 215 and 242 ps after the pin at SS, over the 180 ps that
the specification allows inside a partition; see the open items.

What followed
-------------

P3's outline is the partition's. The top's floorplan follows its abstract.
