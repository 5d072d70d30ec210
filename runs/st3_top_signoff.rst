ST3: the top's whole sign-off on T7
===================================

Run on the top of T7 (commit ``59f8b8b``) with the partition of P7, which passed its own whole
sign-off just before (run SP3), at ``-j 5``, in 81 minutes. The verdict is SIGNOFF FAIL with 27
checks passed and two failed. The full report is in ``runs/signoff/hsr_top.txt``.

Verdict lines
-------------

::

    FAIL  gatesim      24 of 25 items passed, 577 s
            fail pending/*: nothing fails under the pending row hsr_top:gatesim: remove the row
    FAIL  drc          3 of 4 items passed, 4816 s
            fail rule/M4.W.3: 5338 of 'M4 vertical width may not be an even integer multiple of
            its minimum width' at (556.61, 63.42) in hsr_top, (556.82, 63.42) in hsr_top, ...
            note: the deck ran on 529 of the die's 2645 windows; --seed draws others
    PASS  crossings    9 of 9 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        72 of 72 items passed
    PASS  ir           2 of 2 items passed

Every other check passed as well: lock, size, structure, design, equivalence, RTL match, bench,
coverage, mutants, placement, grid, parasitics, electrical, corners, macros, power, exceptions,
constraints, clocks, sdc, routing, levels and goals.

Figures
-------

=========================  ==================  ==================
figure                     ST1 (T4)            ST3 (T7)
=========================  ==================  ==================
setup slack, worst         +32.4 ps            +23.8 ps (SS)
hold slack, worst          +3.5 ps             +1.9 ps (FF)
drop, VDD and VSS          3.03%, 3.26%        0.93%, 0.92%
power at the workload      266 mW              265 mW
gate-level runs            0 of 24             24 of 24
clock arrival, clk, SS     about 540 ps        473 ps
DRC                        not finished        one rule, 5,338 markers
=========================  ==================  ==================

Diagnosis and what follows
--------------------------

* Gate-level simulation. All 24 runs pass on both netlists from every start. The check failed only
  because the pending row written after ST1 was still listed; the row has been removed.
* DRC. The markers are the M4 pads of the vias that join the partition's M5 straps to the bucket
  SRAMs' M4 supply bars (``VIA_via4_5_216_96_2_1``, 0.216 by 0.096 um). Their height is four times
  M4's minimum width, which rule M4.W.3 forbids, and they sit in every partition copy, reported in
  the top because the GDS is read flat. The partition's own run (SP3) drew 56 of its 280 windows and
  found no such marker in them, so it passed. The connection must give pads of an odd multiple of 0.024 um
  (for example the kit's single-cut ``VIA45``, whose M4 pad is 0.024 um tall), and then both levels
  need their sign-off again. Both items are listed in ``signoff/pending``.
