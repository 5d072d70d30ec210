ST1: the top's first whole sign-off
===================================

Run on the top of T4 with the dangling buffers removed (commit ``0ae481b``), with the partition
of SP1, at ``-j 4``. A first attempt at the default parallelism was
stopped by the machine's memory limit after five minutes, while other jobs ran beside it.

Verdict lines
-------------

::

    PASS  structure    7 of 7 items passed
    FAIL  lvs          1 of 3 items passed
            fail gds/cells: 8 cells differ between the GDS and the database: u_partition_4
            (hsr_partition) is not at its place in the GDS, ...
    FAIL  gatesim      0 of 24 items passed
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error:
            hsr_egress_buffer.sv:123: Assertion failed in hsr_tb.dut.u_u_partition_6.u_sort_merge.u_egress.pull_of_reserved
    OPEN  crossings    8 of 9 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.0347 % (at most 1.8), 21.2 mV at _30543_ (557.388, 134.19)
            fail drop/VSS: 3.2649 % (at most 1.8), 22.9 mV at u_partition_4 (136.026, 46.98)
    PASS  slack        63 of 63 items passed
    PASS  clocks       24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed

Bench, coverage, design, equivalence, RTL match, placement, power, grid, macros, electrical, sdc,
constrained and exceptions passed too. The ``drc`` check, the last to run, had not finished after
about 70 minutes when the run was stopped, so the top's DRC is not known yet.

Diagnosis and what followed
---------------------------

* LVS. The stream placed each partition by its origin, where DEF places the lower-left corner of
  the turned outline, so the mirrored south row lay one partition height below the die. The GDS
  merge now moves every partition to its DEF corner and checks it; LVS of the top then passed in a
  partial run (7 of 7) on a copy of the build.
* Gate-level simulation. From a random start the partitions' RTL registers and the top netlist's
  spine registers hold garbage until the top's synchronous reset tree reaches the partitions, two
  clock edges after the pin, and the partitions' assertions fire on it at the first edge. The
  partition's own gate-level runs, with the top as RTL, pass. The fix belongs in the reset
  structure, with the reset crossing finding; it is open.
* IR drop. At the workload's power the eight partitions draw about 246 mW through the top's grid,
  fed at 132 points per rail under the bump pads; the M7 to M9 grid gives 3.0% and 3.3% against the
  top's 1.8% share. It is open, ahead of the power-virus ECO.
