T11: hold at the top's inputs, timed flat
=========================================

Flat timing across the hierarchy on layouts P9 and T10 (own check, on the parasitics of sign-off
runs SP9 and ST10) met setup everywhere and hold at SS, and missed hold at FF on 38 endpoints in
every mode. All of them are hit port data inputs captured in ``u_hit_ingress``. The top's own
sign-off passed the same paths (ST10, hold +2.9 ps)::

    FAIL  hold func FF: WNS -8.6 ps, TNS -109.8 ps, 38 failing endpoints

    Startpoint: hit3_data[23] (input port clocked by clk)
    Endpoint: u_hit_ingress.gen_port[3].gen_entry[1].u_entry.q[23]$_SDFF_PP0_
       280.0  280.0   clock network delay (propagated)
       0.0  280.0 v input external delay
      11.1  291.1 v hit3_data[23] (in)
      23.1  314.3 v rebuffer848/Y (BUFx2_ASAP7_75t_R)
      26.6  340.8 v _30704_/Y (AND2x2_ASAP7_75t_R)
     340.7  340.7   clock network delay (propagated)
      -8.6   slack (VIOLATED)

Cause
-----

The port budgets count from the register nearest the mean clock arrival, and each timer picks
that register over the registers that it sees. Flat, that is the mean over all 107,704 registers,
where the partitions' registers are nine tenths. The top's own flow and sign-off see only the
top's registers, with the partitions as timing views. At FF the hit ingress registers' clock sits
about 60 ps after the flat reference, and the top's flow had given these paths only about 12 ps
of hold slack. Against the flow's own timing of T10 the flat check read about 21 ps less on the
worst input: its reference register's clock arrives 2.7 ps earlier (280.0 against 282.7 ps), the
ingress registers' clock 12.4 ps later (340.7 against 328.3 ps), and the rest is in the wires.
The record of P9 had named the same risk at the top.

Fix
---

The top's timing ECO (``flow/hsr_top/eco.tcl``) and its IR ECO (``flow/hsr_top/ir_eco.tcl``) read
``flow/hsr_top/input_guard.tcl``, which sets the clk inputs' minimum input delay to -30 ps against
the same reference register in every mode, so hold is repaired with the budget 30 ps tighter. The
RTL, the constraints and every stage up to detailed routing are unchanged, so the layout up to
routing is T10's.

A first try with a 50 ps band added 337 buffers. Some went on the ingress's full-adder branches,
where one input reaches a register directly and another through two full adders, and setup at SS
fell to -3.6 ps on ``hit0_data[19]`` into ``q[49]``. The 30 ps band added 112 buffers and left
setup where it was.

=========================================  =====================  =====================
figure                                     T10                    T11
=========================================  =====================  =====================
timing ECO: cells added                    none                   112 hold buffers
timing ECO: nets rerouted                  0                      241
flow, FF hold WNS with the guard band      not applied            -17.7 ps before, +1.2 ps after
flow, SS setup WNS                         +14.3 ps               +14.2 ps
flat hold at FF, every mode                -8.6 ps (SP9, ST10)    +5.6 ps (own extraction)
flat setup at SS, func and mbist           +38.2 ps (SP9, ST10)   +41.7 ps (own extraction)
skew across the hierarchy, SS and FF       63.8, 53.2 ps          63.6, 46.8 ps (own extraction)
cells without taps and fill                41,435                 41,547
=========================================  =====================  =====================

The T11 column above comes from the flat check on our own extraction of the layout in the
working build, which is a preview (section Flat timing of the sign-off checks note). On sign-off's
parasitics in the clean clone (record MS3) flat hold at FF reads +2.9 ps, now between the egress
skid buffer's entries as in the top's own sign-off, and setup at SS +38.2 ps. The top's sign-off
of T11 (run ST11) passes with setup +16.0 ps and hold +2.9 ps.

The IR ECO on T11 (TE11) spread the same 51 clock buffers and added the same straps and vias as on
T10. After its reroute, hold at FF with the guard band read -3.3 ps, and its repair added 21 hold
buffers and resized eight. The legalizer moved three of the resized buffers, one other hold buffer
and one gate beside them by up to 1.1 um, so the ECO's frozen list names these five cells as well.
