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

Drop per instance and flat timing
---------------------------------

The project's own checks on these layouts (``make own-ir`` and ``make own-flat-timing``, with
sign-off's outputs of SP3, ST3 and the virus runs SPV3 and STV3) give the worst static drop per
rail at the workload's power and at the virus's, against 0.6% inside a partition and 1.8% at the
top. A partition copy is one terminal in the top's analysis. Only the partition's VSS under the
virus is over its share; the virus is the IR ECO's target and is not yet required.

=====================  ============  ============  =========  =========
where                  workload VDD  workload VSS  virus VDD  virus VSS
=====================  ============  ============  =========  =========
inside one partition   0.33%         0.32%         0.55%      0.63%
top, own cells         0.93%         0.92%         1.42%      1.40%
top, at u_partition_0  0.37%         0.31%         0.60%      0.50%
top, at u_partition_1  0.36%         0.38%         0.58%      0.61%
top, at u_partition_2  0.33%         0.30%         0.52%      0.48%
top, at u_partition_3  0.38%         0.40%         0.62%      0.65%
top, at u_partition_4  0.37%         0.33%         0.61%      0.54%
top, at u_partition_5  0.37%         0.39%         0.61%      0.63%
top, at u_partition_6  0.33%         0.32%         0.54%      0.52%
top, at u_partition_7  0.41%         0.39%         0.67%      0.64%
=====================  ============  ============  =========  =========

Flat timing of the top with all eight partitions passes 32 of 32 items. WNS, TNS and hold per
mode and corner, in ps:

==========  ======  ======  ======  =====  =========================
mode        corner  setup   TNS     hold   skew across the hierarchy
==========  ======  ======  ======  =====  =========================
func        SS      +29.2   0       +20.0  58.6
func        FF      +208.7  0       +1.3   45.4
scan_shift  SS      +182.7  0       +20.0  58.6
scan_shift  FF      +566.2  0       +1.3   45.4
mbist       SS      +29.2   0       +20.0  58.6
mbist       FF      +208.7  0       +1.3   45.4
==========  ======  ======  ======  =====  =========================

The skew is the spread of ``clk`` over all 107,704 registers of both levels, midway between early
and late arrival (limit 100 ps).

Diagnosis and what follows
--------------------------

* Gate-level simulation. All 24 runs pass on both netlists from every start. The check failed only
  because the pending row written after ST1 was still listed; the row has been removed.
* DRC. The markers are the M4 pads of the vias that join the partition's M5 straps to the bucket
  SRAMs' M4 supply bars (``VIA_via4_5_216_96_2_1``, 0.216 by 0.096 um). Their height is four times
  M4's minimum width, which rule M4.W.3 forbids, and they sit in every partition copy, reported in
  the top because the GDS is read flat. The partition's own run (SP3) drew 56 of its 280 windows and
  found no such marker in them, so it passed. The partition's grid now makes the connection with the kit's
  ``VIA45`` in one row of cuts (commit ``ac63a60``), whose M4 pad is 0.024 um tall; in a trial
  build of the partition every merged M4 shape of its GDS is 0.024 um tall. Both levels need
  their sign-off again with it, and both items stay in ``signoff/pending`` until then.

Mend and check (P8, T8, SD8)
----------------------------

With the VIA45 connection both levels were rebuilt (P8 at 53.7%, T8 with no overflow and no router
violation, setup +26.9 ps and hold +5.9 ps at FF in the flow's timing). Every merged M4 shape of
the top's GDS, partitions included, is then 0.024 um tall. Sign-off's DRC alone on the new layouts
(run SD8, the same draw of windows) passes at the partition, and at the top fails only on the
pending row, which it asks to remove::

    FAIL  drc          3 of 4 items passed, 1945 s
            fail pending/rule/M4.W.3: nothing fails under the pending row hsr_top:drc:rule/M4.W.3: remove the row

Both rows were removed. The other checks have not been run on P8 and T8; the next whole sign-off
of both levels is on them.
