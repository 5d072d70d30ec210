Waverly-HSR own sign-off checks
===============================

The sign-off command judges each level on its own: the partition against its port budgets, and the
top against the partition's timing view. Several targets of the specification fall between the two
levels or are not measured there at all. We check those with our own scripts, which read the final
layouts and sign-off's outputs and judge them against the figures below. Every script prints one
``PASS`` or ``FAIL`` line per item and a count at the end, and exits non-zero on any failure. An
input that is missing or cannot be read fails the items that need it.

Running
-------

``make signoff`` takes a clean checkout to a signed-off design:

#. the partition to its final layout and views (``hsr_partition-final``, ``hsr_partition-views``),
#. the top to its final layout and GDS (``hsr_top-final``), beside the partition's sign-off
   (``signoff/hsr_partition.toml``),
#. the top's sign-off (``signoff/hsr_top.toml``), alone,
#. power and drop of the partition with the power virus's activity
   (``signoff/hsr_partition_virus.toml``, ``--only power,ir``) and with the sustained workload on
   four partitions (``signoff/hsr_partition_four.toml``),
#. the partition's power-virus ECO (``hsr_partition-eco``), beside the top's power and drop with
   the virus's activity and on four partitions (``signoff/hsr_top_virus.toml``,
   ``signoff/hsr_top_four.toml``),
#. the partition ECO's whole sign-off with the virus's activity (``signoff/hsr_partition_eco.toml``),
   power and drop of the ECO'd partition on the sustained workload
   (``signoff/hsr_partition_eco_workload.toml``) and on four partitions, beside the top's
   power-virus ECO (``hsr_top-eco-ir``),
#. the top ECO's whole sign-off (``signoff/hsr_top_eco.toml``), alone, then its power and drop on
   the sustained workload and on four partitions, beside the counter clear change on the top
   ECO's database (``hsr_top-counter-eco``),
#. the counter clear change's whole sign-off (``signoff/hsr_top_counter_eco.toml``), alone, then
   its power and drop on the sustained workload, beside the BIST start change on the counter clear
   change's database (``hsr_top-bist-eco``),
#. the BIST start change's whole sign-off (``signoff/hsr_top_bist_eco.toml``), alone, then its
   power and drop on the sustained workload, for the hand-off's drop maps,
#. the own checks on the base layouts (``own-checks``), the drop of all three workloads and flat
   timing on the ECO layouts (``own-ir-eco``, ``own-flat-timing-eco``), and the drop maps
   (``ir-maps``, in ``build/ir_maps/``), then the drop and flat timing on the counter clear
   change (``own-ir-counter``, ``own-flat-timing-counter``) and its patched bench on the patched
   RTL (``counter-eco-bench``), then the same on the BIST start change (``own-ir-bist``,
   ``own-flat-timing-bist``, ``bist-eco-bench``) with its new run on the RTL before the change,
   where it must fail (``bist-eco-bench-before``),
#. the own checks' self-test (``own-checks-selftest``), the floorplan check (``hsr_top-check``),
   the scan shift checks on the final netlists of both levels, both ECO layouts and the counter
   clear change (``scan-check-partition-final``, ``scan-check-top-final``,
   ``scan-check-partition-eco``, ``scan-check-top-eco``, ``scan-check-top-counter-eco``,
   ``scan-check-top-bist-eco``), the locked bench on the counter clear change's netlist
   (``counter-eco-locked-bench-netlist``), the BIST start change's bench on its netlist
   (``bist-eco-bench-netlist``) and the reset X check (``xcheck``),
#. the hand-off views of the BIST start change's top and the partition's ECO (``handoff``, in
   ``build/handoff/``).

Steps within one item run side by side. A whole sign-off of the top takes most of the machine's
47 GB, so it runs alone.

The virus runs on the base levels measure the ECO's start, so their steps pass once power and
drop have been computed, whatever the drop. The ECO's own sign-off judges the drop. Each ECO takes
its hot spots from its level's virus run: ``scripts/hot_spots.py`` bins the drop of both rails on a
5 um grid, keeps the bins within 80% of the worst, and writes the worst three connected spots as
windows (the top's among its own cells only). make refuses a virus run that is older than the
layout. The ECO's configuration lists in its ``[frozen]`` table the cells that the ECO moves,
taken from the ECO's report; a change of layout changes them, and the frozen check then fails
until the table follows. Each ECO then repairs timing on extracted wires. The partition's repair
only adds hold buffers, since a resized cell would be legalised off its place and break the frozen
placement, and it times the inputs' hold with the same 10 ps guard band as the base layout's hold
stage: moving clock gates moves the register nearest the mean clock arrival, from which the port
budgets count, and without the band one input met hold in the ECO and missed it by 0.15 ps at
sign-off (run SPE10).

A copy of a partition draws one power for the master at the top. For the virus, the four-partition
and the ECO's runs, ``scripts/macro_power_config.py`` writes the top's configuration into
``build/signoff_configs/`` with the power of the partition's own run on the same workload and
layout, so the figure always belongs to the layout being judged. It also writes the ECO's
four-partition configurations, and the top ECO's sustained one, from the committed ECO
configurations with only the workload changed. In the four-partition runs every copy draws a busy partition's power, which
overstates the four idle ones.

Every step runs even when one before it has failed, and the target ends with a count of passed and
failed steps. A sign-off run counts as passed only on ``SIGNOFF PASS``. ``SIGNOFF OPEN`` exits 0,
but it leaves items on the pending list, so the step fails here. Logs are in
``build/own-checks/signoff/``.

``make own-checks`` runs only the own checks, on whatever layouts and sign-off outputs exist, and
``make own-checks-selftest`` runs them on the bad inputs in ``tests/cases/targets``. Nothing is
rebuilt by either.

Layout targets
--------------

``scripts/check_targets.py`` reads the final DEF of both levels (header, rows and components only)
with the kit's LEF files and the partition's abstract.

=====================  ================================================  ===================
item                   measure                                           pass
=====================  ================================================  ===================
partition utilization  standard cells and taps plus SRAMs over the       53.5% to 54.5%
                       core, fill left out, on the final partition
channels               gap between neighbouring partitions in a row      above 0, at most
                                                                         12 um
outline                width over height of the top's die                4.5 to 5.5
partition SLVT         cells whose master ends in ``_SL``, over all      at most 25%
                       cells without fill and taps
top SLVT               as above, for the top's own cells                 at most 25%
cell count             cells without fill and taps at each level, and    within 10% of the
                       8 x partition + top                               plan, 40,000 at
                                                                         each level
=====================  ================================================  ===================

The core is the box around the rows and the macros, which is the 275.51 x 92.34 um set by the
partition's floorplan. Fill is every cell of LEF class ``CORE SPACER``, so decap cells would count
as fill too. The flow places none.

The utilization band is half a point either side of the specification's 54%. Half a point is
about 127 um2 of the 25,440 um2 core, 1.7% of the partition's standard cells and taps. Two routed
runs of one netlist in one outline differed by 0.7% of that area (runs P2 and P3, 7,543 and
7,490 um2), and one row of height moves utilization by 0.16 point, so an outline derived for 54%
lands inside the band. A result outside it means the outline should be derived again.

The cell count is judged against the planned size in the specification, section Sizing, which
derives about 40,000 placed cells a partition and 40,000 at the top from the registers. Each level
must lie within 10% of its plan, 36,000 to 44,000 cells. The routed runs with 12 buckets lie within
5.4% of the plan at both levels (runs P2 to P8 and T4 to T8), so 10% holds such runs with room. A
partition at the requirements' estimate of 26,000 cells fails, and so does a level that grows by
more than about 4,000 cells, the size of six directory buckets. The total is printed against the
plan's 360,000 and against the requirements' 225,000, which is not judged.

Flat timing
-----------

``scripts/check_flat_timing.py`` times the top with all eight partitions as one flat design, in
every mode (``func``, ``scan_shift``, ``mbist``) at SS and FF, one OpenROAD session per mode and
corner as sign-off does. Each session reads the kit's LEF and Liberty files, both final netlists
and the SPEF files, links the top flat, sets ``clock_tree_built`` and reads the top's constraints
for the mode (``constraints/hsr_top/MODE.sdc``).

==================  ===============================================================  ============
item                measure                                                          pass
==================  ===============================================================  ============
parasitics          loaded drivers whose net has no parasitics or only part of       none
                    them
clocked registers   registers without a clock arrival                                none
setup, hold         worst and total negative slack, failing endpoints                WNS >= 0
skew                spread of the clock's arrival over every register of the top     at most
                    and the partitions together, midway between early and late       100 ps
clock-path slew     clock pins above the lowest ``set_max_transition -clock_path``   none
                    in ``constraints/``
==================  ===============================================================  ============

Skew is judged for each clock that reaches registers at both levels, which is ``clk``. The spread
of ``reg_clk`` is printed as well.

We link the design flat because the timer takes a net's parasitics only from the level of its
driver. Linked with the partitions as hierarchy and each SPEF read under its instance, a net that
crosses a partition pin keeps only one side. For a partition output, that side is the short wire
from the output register to the pin, and the spine wire beyond it is lost. We saw this on a small
case, where 5 kohm and 80 fF on the top side of a partition output left the arrival at the top
register unchanged. The script therefore writes the SPEF files again before the sessions:

* each partition copy gets the partition's SPEF with every name placed under its instance,
  without the port nets,
* the top's SPEF gets, at every partition pin, the partition's port net joined in at the pin, so
  that each crossing net is one network from driver to every load,
* coupling capacitors to a node that has another name in the flat design (a partition pin, or a
  port net inside the partition) are written as grounded ones, which is how the timer treats every
  coupling capacitor here.

The top's constraints name no SRAM, so the session repeats the partition's 10% derate on
``fakeram_256x128`` and ``fakeram7_64x256``. The timer passes no clock edge through an ICG cell
whose enable or test enable is held at 1, as ``test_mode`` is in ``scan_shift``, so the sessions
read a copy of the kit's sequential libraries without the condition on the ICG's clock arc. The copy
is written to the work folder.

Parasitics come from sign-off's own export and extraction of a level (``layout/final.v`` and
``parasitics/CORNER.spef``) when its run is newer than the level's final DEF. Otherwise the script
extracts the final DEF itself with OpenROAD's ``extract_parasitics`` and the kit's rules, and writes
the netlist from the same session. Sign-off sets its own via resistances before it extracts, and our
extraction does not, so a result on our own extraction is a preview. The script prints which source
each level used.

A session holds about 8 GB and takes about 10 minutes. ``FLAT_JOBS`` (2 by default) sets how many
run at once. ``make own-checks`` times the base layouts and ``make own-flat-timing-eco`` the ECO
layouts, which are the ones handed off.

IR drop
-------

``scripts/check_ir.py`` adds the two levels' static drop for each partition copy, per rail. It reads
sign-off's IR output of both runs: ``ir/NET.voltage.csv``, the voltage at every cell and macro
supply terminal, and ``ir/NET.log`` for the supply voltage. The partition's worst drop is the
largest over its own file. The top's drop at a copy is the largest over the top's terminals that
lie inside that copy's outline, taken from the top's final DEF. Ground bounce counts as drop, and
both rails are taken as a share of the supply. Sign-off's output of a level must be newer than the
level's final DEF, or it belongs to an earlier layout and its items fail.

================================  =======================
item                              pass
================================  =======================
partition, per rail               at most 0.6%
top at each copy, per rail        at most 1.8%, and with
                                  the partition's drop at
                                  most 2.4%
top's own cells, per rail         at most 1.8%
================================  =======================

The top's own cells are its terminals that lie outside every copy's outline.

These are the shares at the workload's power from the specification, section Layers, power and IR.
They add to 2.4%, which is the requirements' 3% at 1.25 times the power, and each line also prints
its figure at 1.25 times. ``make own-checks`` runs the check on the sustained workload over all
eight partitions (runs ``hsr_partition`` and ``hsr_top``) and over four (runs
``hsr_partition_four`` and ``hsr_top_four``). ``make own-ir-eco`` runs it on the ECO layouts for
the virus (``hsr_partition_eco``, ``hsr_top_eco``), the sustained workload
(``hsr_partition_eco_workload``, ``hsr_top_eco_workload``) and four partitions
(``hsr_partition_eco_four``, ``hsr_top_eco_four``).

Drop maps
---------

``make ir-maps`` draws each rail of each level, from sign-off's IR output of the sustained
workload and of the virus, before and after the ECO, with ``scripts/ir_map.py``. Each pixel shows the worst terminal inside
it, dark where there is none, and the colour runs from blue at no drop to red at the level's share
(1.8% at the top, 0.6% in the partition). A partition copy is one terminal in the top's map. The
maps are part of the hand-off and are not judged.

Clock-path slew
---------------

No constraint file sets ``set_max_transition -clock_path``, so the check prints that it does not
apply, with that reason, and passes. Clock pins then have only the Liberty limits, which sign-off's
electrical check judges. Once a file sets such a limit, every flat session measures the clock pins
against it. The timer does not apply the clock-path limit in these sessions, so the session sets
the same value on the whole design and counts only violators on clock pins.

Self-test
---------

``make own-checks-selftest`` runs each script on a good case, which must pass, and on bad cases,
which must fail on exactly the items in their lists. The flat cases are two-register netlists of
``hsr_top`` with two copies of a one-register ``hsr_partition``, linked with the kit's cells. The
layout cases hold 20 partition cells and 4 top cells, so they are judged against a plan of that
size (``--cells-plan 20 4``).

======================  =================================================  ========================
case                    fault                                              planned failures
======================  =================================================  ========================
``targets_bad``         62% utilization, half the cells SLVT at both       utilization, channels,
                        levels, a 13 um channel, a 6.45 to 1 outline,      outline, both SLVT items,
                        24 partition cells against the cases' plan of 20   cell count
``targets_broken``      partition DEF cut off inside its components        partition layout, and
                                                                           every item that needs it
``flat_bad``            four hold buffers on one partition's clock, a      every item of ``func`` at
                        register clocked by a tie cell, a net left out     SS and FF
                        of the SPEF, a 60 ps clock, a 1 ps clock-path
                        limit
``flat_missing``        the top's SPEF is missing                          inputs
``ir_bad``              5 mV in the partition on VSS, 20 mV at one copy    partition VSS, that copy
                        on VDD, 15 mV at one spine cell on VSS             on VDD, own cells on VSS
``ir_broken``           a short line in the partition's VDD file           partition VDD, every
                                                                           copy on VDD
``ir_stale``            the partition's IR output older than its layout    partition supply, and
                                                                           every item that needs it
======================  =================================================  ========================

Surviving mutants
-----------------

Sign-off's mutant check with its default seed leaves five survivors in the partition and six at the
top, which the sign-off excerpts in ``runs/signoff/`` list. The testbench catches 27 of 30 mutants
over all modules and 18 of 20 in control logic in the partition, and 26 of 30 and 18 of 20 at the
top, so both levels pass the bars. We read each survivor in the RTL against the outputs of its
level, and ran every testbench run with each of them switched on and with none. The transfers at
the hit and warp ports matched cycle by cycle in every run. Ten of the survivors change no output
in any cycle, either because the changed logic equals the original or because the changed state is
never read. The eleventh shows only with a faulty SRAM. No test was added for it, because the
testbench drives the ports alone and the SRAM models have no faults.

Partition survivors:

======  ==========================================  ==============================================
number  change                                      outcome
======  ==========================================  ==============================================
10      the free-page list drops page 41 from its   No output differs. The list picks the lowest
        map at the first pick after reset           free page, and at most 30 pages are out of
                                                    the map at once (12 open buckets, the close
                                                    register, 16 page queue entries and the page
                                                    picked ahead), so page 41 is never picked and
                                                    the map never runs empty.
13      the key, page and stamp register of bucket  No output differs. The fields are used only
        3 keeps its value through a reset           while bucket 3 is open, or reach the row and
                                                    close registers with their valid bits low,
                                                    and every opening of the bucket loads them.
17      lane 5 of the sorter compares its position  Equal logic. The position of lane 5 in run r
        with the run count with bit 0 of the count  is 8r + 5, which is odd, and an odd position
        set                                         is at least the count n exactly when it is at
                                                    least n | 1.
92      the directory writes lane B's entry into    No output differs. The slot written lies at
        the next free slot of every bucket in       or past the bucket's fill count after the
        every cycle                                 cycle, and a row takes only slots below the
                                                    fill count, so every slot that a row takes was
                                                    written later by a hit of that row.
109     the staging half of the BIST never takes    Differs only with a faulty staging SRAM. The
        the second operation of a March element,    staging sequence stops at element 1, address 0,
        so after the first element it reads word 0  and its reads are no longer checked.
        once and then writes it until the run ends  ``mbist_done`` follows the bucket sequence and
                                                    ``mbist_fail`` stays low with fault-free SRAMs,
                                                    as in the design. Traffic after the BIST reads
                                                    only runs that it has written.
======  ==========================================  ==============================================

Top survivors:

======  ==========================================  ==============================================
number  change                                      outcome
======  ==========================================  ==============================================
5       ``look_after`` in partition 2's directory   No output differs. The register acts only
        loses its reset and loads as in traffic     together with ``opened``, which is reset and
                                                    stays low until a bucket opens. The first edge
                                                    after reset loads it from the FIFO head in
                                                    both, since the lookup register is then empty.
6       partition 5's free-page list sets           No output differs. The map never runs empty
        ``page_valid`` on every refill, empty map   (survivor 10 of the partition), so the design
        or not                                      sets it on every refill too.
13      ``!drop`` is taken out of partition 5's     Equal logic. A drop needs a held run register,
        page read issue                             which already blocks the issue.
16      the reset value of partition 0's bucket 7,  No output differs. A partial-row slot is read
        slot 2, has bit 19 set                      into a row only below the fill count, so a hit
                                                    writes it after every reset before any row
                                                    takes it. Before that it reaches only the row
                                                    register, with its valid bit low.
105     partition 7's page reader loads the key of  No output differs. The key is used only when
        the run in flight in every cycle            the run in flight is loaded, one cycle after
                                                    its read was issued, and then holds the key of
                                                    that read in both.
106     partition 1's directory loads the fill      Equal logic. Without a hit in the bucket the
        count of bucket 6 in every cycle            next fill count equals the present one.
======  ==========================================  ==============================================

Known weaknesses
----------------

These were found by reasoning, by a probe or by a test's author, and no check fails on them yet.

* The directory's timeout has a branch for a bucket whose stamp wraps, after about 131,000 cycles
  open with the timeout off and then switched on. No testbench run reaches it, since it would take
  most of the runs' time budget.
* Partition survivor 109 of the mutant check removes the staging SRAMs from the BIST's read
  checks, and no testbench run can show it, since no run can make an SRAM give a wrong read. The
  other ten survivors change no output (section Surviving mutants).
* A register transfer that overlaps a core reset may be performed twice, and ``reg_ack`` may rise
  while the core is in reset. The interface note states both; software rewrites the registers after
  a core reset.
* Registers behind a clock gate keep their value only through the gate. With ``test_mode`` high the
  gates are open, so traffic must not run in test mode. Only scan shift and BIST use it.
* The BIST engine compares the SRAMs' read data without first registering it at full width. Its
  paths meet timing in sign-off, with the SRAMs' typical-only views.
* The scan shift simulation is timing-free. Lock-up latch hold and the ``scan_en`` tree are judged
  only by static timing in ``scan_shift``. ``make signoff`` runs it on the final netlists of both
  levels and of both ECO layouts; CI runs it on the placed netlists, where the chains are stitched.
* SRAM power and the SRAMs' timing come from typical-only views and the specification's fixed
  figures, so power, IR drop and every path through an SRAM are estimates.
* Sign-off's DRC runs on a sample of about a fifth of each die's windows. A rule broken only over
  some macros can pass at one level: the partition's run SP3 passed while the top's run ST3 found
  M4.W.3 at the SRAM supply vias inside every partition copy. On P9 the partition's DRC ran with
  sign-off's own draw (run SP9) and with seeds 1 to 4 (run SD9), all without a marker. The draws
  overlap, so together they cover 137 of the 280 windows (48.9%), counted with
  ``scripts/drc_windows.py``; each seed after the first added fewer new windows (32, 21, 16, 12).
  The top's DRC on T11 ran with sign-off's own draw (run ST11) and with seed 1 (run SDT11), both
  without a marker beyond the classes that stock blocks break. Together they cover 815 of the
  2,645 windows (30.8%); the second draw added 290 new ones. On T12 the same two draws (runs ST12
  and SDT12) are clean as well and cover 803 windows (30.4%), 278 of them new in the second. The
  partition's windows repeat eight times inside the top, so the top's draw adds partition windows that the
  partition's runs may not have drawn.
* The four clock leaf nets that drive the partitions' clk pins take the default routing rule
  rather than the tree's double spacing, to give the pin fields their tracks. No check judges
  crosstalk on them.
* The counter clear bench places a clearing write in the core only within the handshake's
  synchronizer delay, so a clear one cycle late passes it (a listed miss of
  ``make counter-eco-bench-selftest``). In traffic the first read after a clear is checked within
  that window only; the idle reads that follow are exact. Sign-off's equivalence of the changed
  netlist with the patched RTL resynthesized does fix the cycle.
* The locked testbench writes the counters only before any traffic, when they hold 0, so it
  cannot tell the counter clear revision from the base one.
* The spare checks take a register to be a flip-flop by master name and measure straight lines
  between cell centres. What else a spare's tie cell drives is not checked, and the rule that a
  spare flop's clock net also clocks other registers would fail on a leaf that clocks only spares.
* A metal-only change leaves base cells that lose their loads in place: in the counter clear
  change one repair buffer of the register block's run tree drives nothing.
* The BIST start change's new paths from the ``mbist_mode`` pin into the BIST control are held by
  case analysis in every mode of sign-off. Only the change's own timing session times them, with
  the case analysis lifted in ``mbist`` and the router's extraction (+104.4 ps setup at SS and
  +63.6 ps hold at FF, record BE1).
* Hits taken at the edge that samples ``mbist_mode`` high and at the next one, which the interface
  note allows, reach the partitions after BIST has taken their SRAMs, so they cannot leave until
  the ``rst_n`` pulse that must follow BIST clears them. No testbench run offers hits at that
  moment, and no check covers it.
* The partition's worst VDD drop (0.54% against its 0.6% share, runs SP11 and SPE11) sits at the
  end of the top row's rail beside a bucket SRAM, where a clock leaf buffer that switches every
  cycle is fed from one side only, since the strap over the SRAM's halo has no vias to the rails
  there. No rule of the floorplan keeps leaf buffers off the rails' ends, so a later tree can put
  more load there; the record of P11, T14 and CE1 gives the reading.
