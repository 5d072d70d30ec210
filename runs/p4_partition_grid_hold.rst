P4: the partition's grid and hold margin
========================================

The first whole sign-off of the partition (on P3) failed ``ir``, ``gatesim``, ``drc`` and
``record``; the other 24 checks passed. This record covers the grid and the hold margin.

Sign-off's lines
----------------

On P3::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 0.61929 % (at most 0.6), 4.33 mV at g_bucket_sram[1].u_sram.u_sram (263.152, 50.736)
            fail drop/VSS: 0.60086 % (at most 0.6), 4.21 mV at g_bucket_sram[1].u_sram.u_sram (263.152, 50.736)

With the M5 straps widened to 0.216 um at the same 10.8 um pitch (a trial build)::

    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 0.61429 % (at most 0.6), 4.3 mV at clkbuf_leaf_6_clk (55.026, 36.72)

Diagnosis
---------

The partition is fed only at its M6 pins. At the SRAMs the current climbs from the macro's M4 bars
through the M5 straps; in the logic it runs along the 18 nm M1 and M2 rails up to 5.4 um to the
nearest strap of its net. Widening the straps cured the first and moved the worst point to a clock
leaf buffer in the logic, so the rails' length was the rest of it.

Fix
---

M5 straps of 0.216 um in VDD and VSS pairs every 5.4 um, which halves every rail run. The pins
keep clear of the straps as before. The same run showed a fast-corner hold slack of -0.9 ps after
detailed routing, where routing and extraction had moved hold by up to 6 ps since the repair, so
hold is now repaired with a 10 ps margin after the tree and after global routing.

Figures
-------

=====================================  ==================  ==================
item                                   P3                  P4
=====================================  ==================  ==================
worst static drop, VDD / VSS           0.619% / 0.601%     0.252% (worst of both)
power at the workload                  30.6 mW             30.7 mW
utilization                            53.6%               54.3%
setup WNS at SS, after routing         +54.4 ps            +36.8 ps
hold WNS at FF, after routing          +2.8 ps             +7.4 ps
global-route overflow                  0                   0
router violations                      0                   0
=====================================  ==================  ==================

The drop figures are sign-off's ``ir`` check; SRAM power is the specification's fixed figure, so
they are estimates. The slacks are the flow's own.
