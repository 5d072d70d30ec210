T1: first placement of the top
==============================

Run on commit ``015eb49``, ``make hsr_top-place`` in a clean clone with the views of P1, 4 threads,
19 s.

Figures
-------

==============================  ================================
item                            value
==============================  ================================
die                             1,007.6 x 213.0 um (4.73 to 1)
synthesized cells               23,456 (8,643 registers)
placed cells, no taps           35,289, of which 11,768 buffers
setup WNS, func and mbist       +56.2 ps, TNS 0
hold WNS                        +34.6 ps
==============================  ================================

The worst setup path runs in the warp arbiter, ``u_warp_arbiter.owned_q[6]`` to
``head_last_q[7]``. An earlier chain order that put the partition's segment last missed by 24 ps,
because the partition's ``scan_out`` drives a long wire to the top's port; the chains now run from
``scan_in`` through the partition to the top flip-flops and out.

A global route of this placement, outside the flow, left no overflow after its extra passes; the
tightest spot was 111% before them, in the spine at (291, 114).

Diagnosis
---------

A third of the top's cells are buffers that repair adds along the spine buses, whose stages are up to
250 um apart. The top's own logic is 23,500 cells against the plan's 17,000; the egress stages and
skid buffers are wider than the plan assumed because every partition has its own first stage.

What followed
-------------

The partition outline changes after P1, so the top's floorplan follows the new partition abstract.
