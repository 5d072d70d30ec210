BE1: BIST start judged against one sample of mbist_mode
=======================================================

The BIST control at the top took a start when ``mbist_mode && mbist_start && !busy``, with its
``mbist_mode`` input on ``mbist_mode_q``, the spine control's centre register, which holds the pin
as sampled one edge before the start. The start then travels through the spine to every partition,
where ``hsr_mbist`` judges it again against the partition's own copy of the mode. That copy passes
through as many registers as the start (centre, column and partition stages, the partition's input
register), so the partitions judge the start against the pin as sampled at the start's own edge.
When the mode changes at that edge the two judgements differ:

* the mode falls with the start: the top sets ``busy`` and waits for partition done bits that never
  fall, so ``mbist_done`` stays low and every later start is ignored until ``rst_n``;
* the mode rises with the start: the top drops the start, which the partitions would have run, so
  ``mbist_done`` never rises.

The mend is ``eco/bist_start/rtl.patch``: the control's ``mbist_mode`` input is the pin. Run length
(2,570 cycles), the ignored second start and ``mbist_done`` falling in the cycle after the start do
not change. We looked for the same pattern at every other registered copy of a mode pin. The
other loads of ``mbist_mode_q`` (the hit ingress enable, the warp arbiter enable and the warp skid
clear) gate only the top's own ports, and nothing in a partition judges hits, pulls or beats again
against its copy of the mode, which drives only its BIST engine and the SRAM multiplexers.
``test_mode`` and ``scan_en`` have no registered copy at either level.

The RTL is frozen and the released database is the counter clear change CE1 with the partition's
power-virus ECO PE11, so the mend is a metal-only change on CE1, as the counter clear change was on
TE14. It needs no spare cell.

Rebuilding the released database
--------------------------------

This machine started with an empty build. ``make`` rebuilt P11, T14, the virus runs of both levels,
PE11, TE14 and CE1 from the committed files, and every figure that the records give came out equal:

====================================  ==========================================================
layout or run                         figure, as in release 1.2's records
====================================  ==========================================================
T14, the flow's final timing          +60.1 ps setup at SS, +3.7 ps hold at FF, 1,862 cells
                                      changed by the timing ECO
SPV11d, partition virus               49.1 mW, worst drop 0.58%
PE11                                  20 straps, 1,376 vias, 5 clock gate copies moved
STV14d, top virus                     411.8 mW, worst drop 1.24%
TE14                                  4 cells added, 39 moved or resized, 47 straps, 2,305 vias
CE1                                   15 spares, 34 nets rerouted, 506.4 um of wire added; hit
                                      +172.4/+172.0 and warp +175.0/+175.5 ps of setup before
                                      and after; +39.4 ps setup at SS, +5.2 ps hold at FF
SPE11d, ``hsr_partition_eco``         **SIGNOFF PASS**, 29 checks, ``--record``: every figure of
                                      ``runs/signoff.csv`` equal to MS6's
SP11d, ``hsr_partition``              **SIGNOFF PASS**, 28 checks, ``--record``: every figure
                                      equal to MS6's
RST14d, ``hsr_top``                   ``--release``: **SIGNOFF PASS**, 30 checks, record 23 of 23;
                                      setup +53.3 ps, hold +9.2 ps, clock 459.0 ps, 277.7 mW
RSTE14d, ``hsr_top_eco``              ``--release``: **SIGNOFF PASS**, 31 checks, record 23 of 23;
                                      setup +31.5 ps, hold +5.0 ps, clock 459.5 ps, 412.2 mW
RSCE1d, ``hsr_top_counter_eco``       ``--release``: **SIGNOFF PASS**, 31 checks, record 23 of 23;
                                      setup +31.7 ps, hold +5.0 ps, clock 459.5 ps, 412.2 mW
====================================  ==========================================================

CE1 was built with the shared metal-only sessions (``flow/hsr_top/metal_change.tcl``,
``metal_route.tcl`` and ``metal_final.tcl``), which now serve both changes; the counter clear
change's results did not move. The partition's runs read the constraint file whose comment was
mended (below). The top's three configurations were signed off again with ``--release``, which
compares every recorded figure with MS6's; each run took 33 to 36 minutes alone, after BE1's runs.
The lock was compared in every run.

The change
----------

``flow/hsr_top/bist_eco.tcl`` finds the control's registers by name, its own logic as the counter
clear change did (the cone of their next states less every cell that also feeds something else),
and the inputs of that logic that read the mode register through buffers and inverters. A first
edit moved only those: two inputs of the control's accept logic, from the register's buffered
value to the pin. The patched bench passed on the RTL and failed on the changed netlist, where a
start with the mode rising gave no run. Synthesis had built the start bit to the partitions from an
AND2 of the register and the run term, shared with the spine's column mode registers, so that bit
still read the old sample. The edit now also moves an input that reads such an AND2 to the AND2
that forms the register's next state from the pin and the same run term, and it fails if any cell
of the control's logic, back to registers and ports, still reads the register.

==========================  =====================================  ===============================
pin                         from                                   to
==========================  =====================================  ===============================
``_38799_/A2`` (AO32)       ``_23613_``, the register's value      ``port_net_mbist_mode13124``,
                                                                   the pin behind its port buffer
``_38429_/A2`` (AO32)       ``_23613_``                            ``port_net_mbist_mode13124``
``_39368_/A`` (AND3, the    ``net17045``, the shared AND2 through  ``_23723_``, the register's
start bit's next state)     two repair inverters                   next state
==========================  =====================================  ===============================

* Cells: none added, removed, resized or moved (1,434,396 cells checked against CE1); no spare used.
* Nets routed again with every other net held: 4 (41,340 nets held as 829,666 special shapes), no
  routing violation; 174.9 um of wire before, 242.7 um after, 67.8 um added.
* The flow's timing after the change: +40.1 ps setup at SS and +5.2 ps hold at FF over every mode
  (CE1: +39.4 and +5.2). At the control's registers: setup at SS +94.5 ps before, +372.8 ps after
  (func, where the pin is held low, so the moved inputs no longer start paths); hold at FF
  +40.4 ps before and after.
* The pin's new paths are not timed in sign-off, since ``mbist_mode`` is held by case analysis in
  every mode. A start in the cycle in which the pin changes needs them, so
  ``flow/hsr_top/bist_timing.tcl`` times them in ``mbist`` with the case analysis lifted, against
  the pin's 450 ps input budget: **+104.4 ps** setup at SS and **+63.6 ps** hold at FF.

The timer notes, when the changed top's constraints are read, that the partitions' ``mbist_mode``
and ``mbist_start`` pins now switch as one (STA-3792): both carry one sample of the pin through the
same number of registers, which is the point of the change. The note is silenced where the changed
top is timed (the shared sessions and the hand-off's constraint writer); each pin's arcs are timed
on their own.

Testbench
---------

The patched bench is the counter clear change's copy of the locked bench with
``eco/bist_start/tb.patch``: at the end of the ``mbist`` run, a BIST run, then a start with
``mbist_mode`` falling in the same cycle (``mbist_done`` must stay high for 3,000 cycles, and a
later start must run), then after a core reset a start with ``mbist_mode`` rising in the same cycle
(``mbist_done`` must rise within 2,600 cycles). A first version was a thirteenth run, which
sign-off's design check refuses (twelve at most), so the cases run inside ``mbist``.

==========================================  ===================================================
sources                                     result
==========================================  ===================================================
counter clear RTL (before the change)       ``mbist`` fails on both cases and on nothing else, 3
                                            errors (``make bist-eco-bench-before``)
CE1's netlist with PE11's                   ``mbist`` fails with the same 3 errors, 11 other runs
                                            pass
patched RTL                                 12 of 12 runs pass (``make bist-eco-bench``)
BE1's netlist with PE11's                   12 of 12 runs pass (``make bist-eco-bench-netlist``)
locked bench on BE1's netlist               12 of 12 runs pass
==========================================  ===================================================

The errors before the change::

  BENCH ERROR: cycle 7169: a start with mbist_mode falling changed mbist_done/mbist_fail to 0/0 after 1 cycles
  BENCH ERROR: cycle 9783: BIST not done after 2610 cycles
  BENCH ERROR: cycle 12434: a start with mbist_mode rising gave no run in 2600 cycles

Sign-off
--------

Whole sign-off of BE1 with the generated ``hsr_top_bist_eco`` configuration, which takes the
ECO'd partition's virus power from SPE11d (49.1 mW), run alone with ``--record`` (32 minutes):

======================  ===========================================================================
run                     result
======================  ===========================================================================
SBE1                    **SIGNOFF PASS**, 30 checks, lock passed; equivalence with the RTL with
                        both patches resynthesized (23,363 cells) passed; frozen against CE1's
                        layout: 0 changes to base layers, pins and outline; levels passed
SBE1W                   power and drop on the sustained workload (``--only power,ir``) with SPE11dW's
                        partition power: 277.7 mW, the top's own cells 0.91% VDD and 0.93% VSS
RSBE1                   ``--release`` in the same build, compared with SBE1's records: **SIGNOFF
                        PASS**, 31 checks, lock and record (23 of 23) passed, in 36 minutes
======================  ===========================================================================

Against release 1.2's hand-off (SCE1c in MS6), which the change started from:

=================================  ==================  ==================
figure                             SCE1c               SBE1
=================================  ==================  ==================
setup WNS, every mode              +31.7 ps            +30.3 ps
hold WNS, every mode               +5.0 ps             +5.0 ps
clk mean arrival at SS             459.5 ps            459.6 ps
power, virus                       412.2 mW            412.2 mW
drop, top's own cells, VDD, VSS    1.00%, 0.97%        1.00%, 0.97%
mutants, all and control           26 of 30, 18 of 20  26 of 30, 18 of 20
coverage, lines and branches       99.6%, 97.4%        99.6%, 97.4%
wire length                        752,867 um          752,935 um
=================================  ==================  ==================

The worst setup path of SBE1 is the port path from ``hit3_data[20]`` to its entry of the hit
ingress. It is CE1's worst path too: the release run of CE1 in this build (RSCE1d) gives it +31.7
ps, so the change took 1.4 ps from it. The pin's net was routed again from its port buffer, at the
centre of the north edge beside the hit ports, to the BIST control in the spine; which of the
changed wires moves the hit path was not read. The mutant survivors are the six that
``doc/signoff.rst`` explains for the top.

The own IR check passes 20 of 20 items on SBE1's virus drop with SPE11d's: the worst copy with the
partition's own is 1.19% on VDD (``u_partition_7``), 1.48% at 1.25 times the power, as after the
counter clear change. On the sustained workload (SBE1W with SPE11dW) it passes 20 of 20 as well,
the worst copy 0.97% on VDD (1.21% at 1.25 times). The scan shift check passes on every chain of
BE1's final netlist (34 of 34 items; 42 spare flops off the chains).

Flat timing of PE11 with BE1 on sign-off's parasitics of SPE11d and SBE1 (``make
own-flat-timing-bist``) passes 38 of 38 items:

================================  ==================  ==================
figure                            PE11 with CE1       PE11 with BE1
                                  (MS6)               (this build)
================================  ==================  ==================
setup, func, SS and FF            +53.1, +244.5 ps    +51.7, +244.7 ps
setup, scan_shift, SS and FF      +110.1, +533.3 ps   +109.9, +533.2 ps
hold, every mode, SS and FF       +28.0, +3.5 ps      +28.0, +3.5 ps
skew, SS and FF                   55.4, 44.6 ps       55.4, 45.2 ps
spare flops clocked               298                 298
================================  ==================  ==================

The hand-off (``make handoff``) is built from BE1 and PE11: 31 files, with sign-off's parasitics of
SBE1 and SPE11d and the drop maps of SBE1, SBE1W, SPE11d and SPE11dW. Its models' rising clock tree
paths at a 20 ps transition equal, to the tenth of a picosecond, the figures that the integration
notes gave for release 1.2's hand-off (section Clocks).

Comment mends
-------------

Two comments in files that the layout is built from stated rules that are not built, and were
mended in the same change: ``constraints/hsr_partition/scan_shift.sdc`` now says that ``test_mode``
and ``scan_en`` reach the partition's clock gates and scan flip-flops without a register, and
``rtl/hsr_sync.sv`` that the first stage never ends a scan segment (the flow puts both stages on
the chains). Neither changes a netlist or a layout: P11, PE11 and the top's layouts were built
with them and came out as above.

Not run
-------

* ``make signoff`` as one command, which now includes the change, has not run since release 1.2;
  the change's steps ran one by one in this build, as listed above.
* The four-partition runs, the base levels' sustained runs, the partition ECO's release run, the
  flat timing of the base and ECO layouts and the drop maps were not repeated on this machine.
  Their records in MS6 stand for layouts whose figures came out equal.
* Sign-off's DRC drew its usual sample of windows on BE1; no further seed was run.
