T2 to T4: the top through routing and its ECO
=============================================

T2 and T3 are the first routed tops, T4 the top with the ECO stage, all from ``make hsr_top-final``
at 4 threads on the partition of P5 (272.05 x 93.42 um).

Clock tree
----------

The top's tree is built against each partition's clock path from its timing view, with a skew
bound of 30 ps and a slew bound of 65 ps; the register port's clock gets buffers at its root until
its registers sit within 30 ps of clk's mean. Trials that put the clock on M6 and M7, set the
partitions' pin latency, or limited the buffer distance gave no shorter tree. The top's registers
see about 540 ps at SS, of which 225 to 320 ps is the top's own tree along the spine; this is over
the specification's 300 ps and stays open.

A first global route with the router's crosstalk repair added 14,098 buffers on nets into and over
the partitions (setup -36.9 ps); no sign-off limit asks for it, and with it off the same route met
timing with no overflow (12,346 tracks on the first pass, 0 after seven rounds; the tightest area
is 115% under the centre channel).

ECO
---

After detailed routing of T3 the flow's extracted timing showed 24 hold misses in scan shift at SS,
down to -15.1 ps (TNS -167.2 ps), on the register port's crossing paths
``u_register_block.core_rdata[*]`` to ``u_register_block.reg_rdata[*]`` and into the first stage
of ``u_ack_sync``. In scan shift both clocks are timed as related. At global route the same paths
had +39.5 ps; routing cut the clk tree's delay at ``core_rdata[26]`` by 83.4 ps but the register
port's buffer chain by only 18.4 ps. A hold margin at global route would therefore have needed 55
to 66 ps, and would have padded 9,135 fast-corner endpoints below 40 ps.

The ECO stage reads the routed database, repairs only the endpoints that miss, keeps every other
cell locked, reroutes the touched nets and fails on any router violation or negative slack. With a
positive margin the repair also padded endpoints that met hold narrowly (1,689 buffers at 5 ps,
2,967 at 10 ps), so it runs with none.

Figures
-------

=====================================  ==================  ==================
item                                   T3 (routed)         T4 (after ECO)
=====================================  ==================  ==================
setup WNS, func at SS                  +39.3 ps            +39.3 ps
hold WNS, func at FF                   +3.6 ps             +3.6 ps
hold WNS, scan_shift at SS             -15.1 ps            +9.0 ps
global-route overflow                  0                   0
router violations                      0                   0
buffers                                13,617              13,647
cells without taps                     38,244              38,274
=====================================  ==================  ==================

The slacks are the flow's own. Sign-off's slack, clocks and electrical checks on T4 passed: setup
+32.4 ps at SS, hold +3.5 ps at FF, scan shift hold at SS +22.0 ps.
