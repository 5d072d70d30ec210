P1: first placement of the partition
====================================

Run on commit ``015eb49`` (the whole RTL with ``BUCKETS`` at 16), ``make hsr_partition-check`` in a
clean clone, 4 threads, 18 s from synthesis to detailed placement.

Figures
-------

==============================  ================================
item                            value
==============================  ================================
synthesized cells               36,427 (13,028 registers)
placed cells, no taps           38,008
taps and end caps               2,531
standard-cell area with taps    7,592 um2
utilization (with SRAMs)        64.6% of a 20,902 um2 core
setup WNS, func and mbist       +71.4 ps, TNS 0
hold WNS                        -12.8 ps (not yet repaired)
==============================  ================================

Worst setup path after repair: ``u_ingress_fifo.read_slot[0]`` to ``u_directory.look_match[17]``,
15 cells deep. Before repair the worst was the merge's pick-and-advance loop,
``u_merge.g_run[2].entries[1]`` to ``u_merge.hit_entry[24]``, at -227 ps over 16 logic levels, which
repair closes with sizing. The worst hold paths run from ``scan_in`` to the first flip-flop of each
chain, with no clock tree yet.

Diagnosis
---------

The placed partition has 38,000 cells against the plan's 26,000. Flip-flops are 63% of the
standard-cell area: the egress buffer (2,648), the merge's run registers (2,186), the directory's
buckets (2,096), the ingress FIFO (1,568) and the row writer's queues (1,024). Each of these is
sized by the throughput rules of the specification, so none can be cut without losing function.
The directory costs about 650 cells per bucket.

At 64.6% after placement, the routed partition would land near 70%, against the 54% target.

What followed
-------------

* ``BUCKETS`` goes to 12, the low end of its range, which the sizing rule picks when the placed
  count is above 26,000. It saves about 2,600 cells.
* The partition outline grows to hold 54% on the routed database; see the specification's
  floorplan section for the derivation.
