P9: the partition's hold at its input ports
===========================================

The first ``make signoff`` from a clean clone (commit ``75c3ba6``, layouts P8 and T8) stopped
short of the top: the partition's whole sign-off (run SP8) failed hold at FF on five input ports,
in every mode. Every other check that had finished by then passed, drc, gatesim, clocks and
electrical among them. The run was stopped there, so power, drop and mutants of SP8 were not run::

    FAIL  slack        69 of 72 items passed
            fail hold/func/FF: -0.00114 ns (at least 0), ingress0_data[24] to lane_data[24]$_SDFF_PP0_/D; 5 of 25705 endpoints miss, by 0.002405 ns in all
            fail hold/scan_shift/FF: -0.00114 ns (at least 0), ingress0_data[24] to lane_data[24]$_SDFF_PP0_/D; 5 of 25705 endpoints miss, by 0.002405 ns in all
            fail hold/mbist/FF: -0.00114 ns (at least 0), ingress0_data[24] to lane_data[24]$_SDFF_PP0_/D; 5 of 25706 endpoints miss, by 0.002405 ns in all

The flow's own report of the same routed database had the path at +8.2 ps. The capturing clock
agreed within 0.1 ps (121.9 against 121.8 ps). The difference lay in the launch. The port budgets
count from the register nearest the mean clock arrival, and each timer picks that register
itself. Sign-off picked one at 111.0 ps at FF, and the flow one at 119.6 ps, whether the slow and
the fast corner are loaded together or FF alone. Input ports therefore met hold in the flow by
8.6 ps more than at sign-off. P7 had passed with +1.7 ps (run SP3), and the small shifts of P8's
grid change were enough to tip five ports over.

Fix
---

A stage between detailed routing and fill (``flow/hsr_partition/hold.tcl``) times FF alone with
the inputs' hold budget 10 ps tighter (``set_input_delay -min -10`` against the same reference
register), repairs only the ends that then miss, legalizes the new cells with every other cell
locked and reroutes the changed nets. The guard band covers the 8.6 ps with 1.4 ps to spare. The
RTL, the constraints and every other stage are unchanged, so the layout up to detailed routing is
P8's.

A first try with a hold margin of 2 ps and no guard band added 381 buffers and resized 63 cells
across the whole partition, and left the five ports where they were, so it was dropped.

==================================  ==============  ==============
figure                              P8              P9
==================================  ==============  ==============
cells changed by the stage          none            8 buffers added, 4 resized
nets rerouted                       none            24
flow, FF hold WNS, with guard band  -2.2 ps         +1.7 ps
flow, FF hold WNS, plain            +7.1 ps         +11.0 ps
sign-off, hold at FF                -1.1 ps (SP8)   +3.1 ps (SP9)
utilization                         53.7%           53.7%
==================================  ==============  ==============

The figures of P9 come from the clean clone's build of commit ``8d1f956``, which a scratch rebuild
matched cell for cell. The top (T10) was built on P9's views in the same run.

Not done
--------

The top takes its port budgets the same way, and its own timing ECO repairs hold with both
corners loaded. It passed sign-off with +1.9 ps (run ST3), so the same difference may hide there
behind that margin. No guard band was added at the top.
