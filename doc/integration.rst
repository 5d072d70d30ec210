Waverly-HSR chip integration
============================

Waverly-HSR is delivered to the chip as one hard block, ``hsr_top``, 1,142.3 x 224.9 um, with the
eight copies of ``hsr_partition`` merged into its GDS. The chip sees its ports on three edges, one
clock tree input per clock domain, and its supply through a bump array over the whole outline. The
ports, registers and reset rules themselves are defined in the Waverly-HSR interface note.

Views
-----

``make handoff`` writes the views into ``build/handoff/``, together with ``MANIFEST.txt``, which
lists every file with its size, its sha256 and the database or run it came from.

========================================  ==========================================================
file                                      contents
========================================  ==========================================================
``hsr_top.gds``                           the unit's merged layout, partitions included
``hsr_top.lef``                           abstract of the unit
``hsr_partition.lef``                     abstract of the partition
``hsr_top_{ss,tt,ff}.lib``                timing models of the unit, one a corner
``hsr_partition_{ss,tt,ff}.lib``          timing models of the partition, one a corner
``hsr_top.v``                             the unit's final netlist with scan, partitions as cells
``hsr_partition.v``                       the partition's final netlist with scan
``spef/*_{ss,tt,ff}.spef``                parasitics of each level at each corner
``sdc/*_{func,scan_shift,mbist}.sdc``     resolved constraints of each level and mode
``ir_maps/*.png``                         drop maps of both rails and levels, sustained and virus
========================================  ==========================================================

The views are built by default from the top after the BIST start change and the partition's
power-virus ECO (``eco.odb``, ``eco.def``, ``eco.v`` and the top's ``eco.gds`` in
``build/hsr_top_bist_eco`` and ``build/hsr_partition_eco``). ``make handoff HANDOFF_SOURCE=counter``
builds release 1.2's hand-off from the top after the counter clear change, ``HANDOFF_SOURCE=eco``
builds from both power-virus ECO databases, as release 1.1 was handed off, and
``HANDOFF_SOURCE=base`` from the levels' own final databases. ``HANDOFF_OUT`` names another output
folder. The figures in these notes are those of the BIST start change's hand-off (layout BE1, record
``runs/be1_bist_start_change.rst``) where its runs give them, and otherwise those of release 1.2's,
built by ``make signoff`` in run MS6 (record ``runs/ms6_clean_clone_signoff.rst``), on layouts that
the change left in place; each names its run. The target reads the level folders and sign-off's
outputs and writes nothing into them, so it never starts a level's build.

The target fails when an input is missing. It also fails, after writing every view, when a file
would come from a different layout than the one handed off. That happens when the GDS is older than
its DEF, or when a sign-off run that gave a drop map read another DEF. Parasitics are copied from
sign-off when its run read the same DEF, and are otherwise extracted by the router from the final
database, which the manifest states.

Outline and pins
----------------

The unit is 1,142.316 x 224.910 um. Four partitions sit north of a 38.07 um spine and four south of
it, with 11.99 um channels between them. Signal pins lie in three places: the mouth of the centre
channel on the north and south edges, the west end of the spine, and the mouths of the other two
channels, which carry the scan chains. The floorplan gives each group its edge and span, measured
along the edge from the die's south-west corner.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - edge
     - span (um)
     - layers
   * - core side
     - ``clk``, ``rst_n``, ``hit0..3_valid``, ``hit0..3_ready``, ``hit0..3_data``,
       ``mbist_mode``, ``mbist_start``, ``mbist_done``, ``mbist_fail`` (206 pins)
     - north
     - x 565.464 to 576.852
     - M3, M5, M7
   * - warp ports
     - ``warp0..1_valid``, ``_ready``, ``_data``, ``_key``, ``_mask``, ``_last`` (302 pins)
     - south
     - x 565.464 to 576.852
     - M3, M5, M7
   * - register port and test control
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_ack``, ``reg_write``, ``reg_addr``,
       ``reg_wdata``, ``reg_rdata``, ``scan_en``, ``test_mode`` (75 pins)
     - west
     - y 94.42 to 130.49
     - M4, M6
   * - scan chains 0 to 7
     - ``scan_in``, ``scan_out``
     - north
     - x 276.888 to 288.276
     - M3, M5, M7
   * - scan chains 8 to 15
     - ``scan_in``, ``scan_out``
     - north
     - x 854.040 to 865.428
     - M3, M5, M7
   * - scan chains 16 to 23
     - ``scan_in``, ``scan_out``
     - south
     - x 276.888 to 288.276
     - M3, M5, M7
   * - scan chains 24 to 31
     - ``scan_in``, ``scan_out``
     - south
     - x 854.040 to 865.428
     - M3, M5, M7

Inside a span the pin placer sets the order at every build, and it interleaves the groups over the
layers at the minimum track distance, so the bits of one bus are not contiguous and a pin can move
between builds. The abstract holds every pin's shape, and chip routing must take the order from the
abstract of the build that is handed off. The north and south spans are the centre channel, so the
chip's hit and warp buses arrive straight down the middle of the unit.

The partition's own pins all lie on its spine-facing edge on M5, west to east in this order:
``config_flush`` and ``config_timeout``, the four ingress lanes, ``ingress_credit``, ``clk`` at x
138.30, the egress pull, announcement and beat groups, ``rst_n`` and ``reset_done``, BIST, and the
scan and test pins. Its supply pins are its M6 straps. The chip does not connect to them, since
the unit's own grid joins them.

Clocks
------

Both clocks enter as single pins and are buffered inside the unit. The constraints count every
port budget from the mean clock arrival at the unit's registers, so the chip's tree must balance
the unit's clock pins to that mean at each corner. The timing models carry the insertion as the
minimum and maximum clock tree paths of ``clk`` and ``reg_clk``, so a chip tree built from the
models sees it directly.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - SS
     - TT
     - FF
     - from
   * - ``clk``, mean arrival at the unit's registers
     - 459.6
     - 360.8
     - 305.4
     - sign-off ``clocks``, run SBE1
   * - ``reg_clk``, mean arrival at its registers
     - 456.3
     - 324.5
     - 249.1
     - sign-off ``clocks``, run SBE1
   * - ``clk``, mean arrival inside a partition from its pin
     - 176.2
     - 133.0
     - 109.3
     - sign-off ``clocks``, runs SPE11c and SPE11d
   * - ``clk`` tree path of the unit's model, shortest to longest
     - 364.6 to 446.6
     - 286.7 to 353.8
     - 242.1 to 300.6
     - hand-off models, BE1 and PE11
   * - ``reg_clk`` tree path of the unit's model
     - 454.5 to 466.5
     - 325.1 to 333.7
     - 250.2 to 257.1
     - hand-off models, BE1 and PE11
   * - ``clk`` tree path of the partition's model
     - 152.7 to 197.2
     - 115.9 to 155.3
     - 94.8 to 132.2
     - hand-off models, BE1 and PE11

Tree paths are the rising ones, read at a 20 ps transition on the clock pin. Every figure is that
of the handed-off layouts: the top after the BIST start change (BE1) and the partition after its
power-virus ECO (PE11). On the base layouts the top's mean arrival is 459.0 ps at SS (run ST14c)
and the partition's 176.1 ps (run SP11c); the ECOs moved gated-clock buffers and clock gate copies
and changed them by less than 1 ps, and neither metal-only change touches a clock net (release
1.2's hand-off, CE1, had 459.5 ps, run SCE1c). Release 1.1's hand-off had 471.7 ps at the unit's
registers and 179.9 ps inside a partition (runs STE12b and SPE10b), release 1.0's 478.9 and 196.5
ps (runs STE11 and SPE9).

The insertion is above the specification's cap of 300 ps at SS, of which 180 ps inside a partition.
The port budgets do not depend on it, since they count from the mean arrival, but the chip's tree
must drive the unit's ``clk`` pin about 460 ps (SS) to 305 ps (FF) ahead of the chip's registers
that exchange data with the unit. The chip's own tree will not scale across corners exactly as the
unit's does, and the difference comes out of the port budgets below.

Port budgets
------------

The chip receives the share of each cycle that the unit leaves outside. The figures are external
delays against the named clock at the unit's mean register arrival. The minimum external delay is
0 on every port, so the chip's inputs to the unit may change no earlier than that point, and the
chip's capture of the unit's outputs can have no hold requirement beyond it.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - chip's share in (ps)
     - chip's share out (ps)
     - modes
   * - hit ports
     - clk
     - 450
     - 450
     - func, mbist
   * - warp ports
     - clk
     - 500
     - 500
     - func, mbist
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``mbist_*``, ``scan_out``
     - clk
     - 450
     - 500
     - func, mbist
   * - every ``clk`` port
     - clk (10 ns)
     - 4000
     - 4000
     - scan_shift
   * - register port
     - reg_clk
     - 4000
     - 4000
     - all
   * - ``rst_n``, ``reg_rst_n``
     - none
     - bound of 1000 from the pin, no hold check
     -
     - all

Every input was timed as driven by ``BUFx4_ASAP7_75t_L`` and every output into 10 fF. A chip
driver that is weaker, or a load that is larger, must be checked against the models. The resolved
constraints in ``sdc/`` hold these settings with the case analysis of each mode, and read nothing
else. The budgets are derived in the Waverly-HSR timing constraints note, section Top port
budgets.

The mean arrival in these constraints is that of the top's own registers, as the top is timed
alone. Timed flat, the mean over all the unit's registers lies earlier at FF, because the
partitions' registers are most of them. The clk inputs meet hold in both readings, since the top's
hold repair counts their budget 30 ps tighter (record T11).

Power and bumps
---------------

Power was computed at TT (0.70 V) from the testbench's activity.

.. list-table::
   :header-rows: 1

   * - workload
     - a partition (mW)
     - unit (mW)
     - drop in a partition, VDD and VSS
     - drop at the unit's own cells, VDD and VSS
     - from
   * - sustained (``workload``)
     - 32.2
     - 277.7
     - 0.54%, 0.34%
     - 0.91%, 0.93%
     - runs SPE11dW, SBE1W
   * - sustained, four partitions (``four_partitions``)
     - 35.1
     - 301.1
     - 0.54%, 0.36%
     - 0.94%, 0.95%
     - runs SPE11cF, STE14cF
   * - power virus (``virus``)
     - 49.1
     - 412.2
     - 0.54%, 0.48%
     - 1.00%, 0.97%
     - runs SPE11d, SBE1

Every figure is that of the handed-off layouts, BE1 and PE11, except the four-partition workload
at the top, which ran on the top's power-virus ECO (TE14) before both metal-only changes; those
rewire 15 spare cells and four nets and move no other cell. Record MS6 gives the drop at each
partition copy and the figures before the ECO.

The partition's worst VDD point is the same on every workload: a clock leaf buffer at the end of
the top row's rail beside a bucket SRAM, which switches every cycle and is fed from one side only
(record of P11, T14 and CE1).

SRAM power is the specification's fixed figure per macro (3.0 mW for ``fakeram_256x128`` and 2.5 mW
for ``fakeram7_64x256``, 11 mW a partition), so every power and drop figure is an estimate. The drop
limit is 3% per rail at 1.25 times the sustained power, which is 2.4% at the sustained power, shared
as 0.6% inside a partition and 1.8% from the bumps to the unit's cells. Before the IR ECO the virus
comes within 0.02% of the partition's share on VSS (0.58%, run SPV11c; release 1.0's layout
exceeded it, 0.62%, run SPV9), and the ECO brings it to 0.48%.

The bumps are 16 um pads on a 50 um grid over the whole outline, 22 columns by 4 rows, with the
first pad centred at (46.158, 37.455) um. VDD and VSS alternate along both axes, VDD where the sum
of column and row is even, so each rail has 44 bumps. Each pad lands on the unit's M9 straps, and
sign-off takes five source points on the straps under each pad (``signoff/hsr_top_bumps.toml``).
At the sustained power a VDD bump carries about 277.7 mW / 0.70 V / 44 = 9.0 mA, and 13.4 mA
under the virus.

The abstract's supply pins are only the ends of the unit's rails and straps at the die edge (M1, M2
and M6 to M9), as the layout's DEF gives them. The chip must connect the unit through the bump array
and not through those edge shapes.

Reset and modes
---------------

``scan_en``, ``test_mode`` and ``mbist_mode`` select the mode and are static. The chip must hold
them at 0 for functional operation and change them only while the unit is idle.

Power-up in ``func``:

#. Start ``clk`` (1.0 GHz) and ``reg_clk`` (100 MHz) with both resets low.
#. Hold ``rst_n`` low for at least 16 ``clk`` cycles and ``reg_rst_n`` for at least 4 ``reg_clk``
   cycles, with the clocks running.
#. Release both. The hit ports become ready at the tenth rising edge of ``clk`` after ``rst_n``
   rises, and bit 0 of ``STATUS`` reads 1 once every partition is out of reset.
#. Write ``HASH_SEED`` and ``FLUSH_TIMEOUT`` if the reset values do not suit.

Either reset can be pulsed alone. A core reset drops the hits and warps in flight, and a warp cut
off in mid-transfer is never completed, so the chip's shader side must discard a warp without its
last beat. The registers return to their reset values, so software writes them again after a core
reset. A register transfer that overlaps the core reset may be performed twice.

With ``test_mode`` high, every clock gate is open and both reset synchronizers pass their pin
straight through to the reset trees. Traffic must never run in that state. After scan or BIST the
unit's state is undefined, so the chip pulses both resets, with the mode inputs back at 0, before
traffic starts.

Scan
----

The unit has 32 scan chains. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]`` through one
chain of partition ``i / 4`` (rounded down) and the top's flip-flops nearest that partition. Shift
runs with ``scan_en`` and ``test_mode`` at 1, ``mbist_mode`` at 0, and both clocks at 100 MHz in
phase from the tester. The scan cells have an inverting output only, so some chains give the
inverse of the shifted value, as listed below. Chains 1 and 2 each hold one lock-up latch
(``DLLx1``) where they change between ``clk`` and ``reg_clk`` flip-flops.

.. list-table::
   :header-rows: 1

   * - chains
     - partition
     - lengths
     - inverting
   * - 0 to 3
     - ``u_partition_0``
     - 3,365, 3,367, 3,365, 3,366
     - 0, 1, 2
   * - 4 to 7
     - ``u_partition_1``
     - 3,365, 3,367, 3,365, 3,366
     - 4, 5, 6
   * - 8 to 11
     - ``u_partition_2``
     - 3,365, 3,367, 3,365, 3,366
     - 8, 9, 10
   * - 12 to 15
     - ``u_partition_3``
     - 3,365, 3,367, 3,366, 3,366
     - 12, 13
   * - 16 to 19
     - ``u_partition_4``
     - 3,365, 3,367, 3,365, 3,366
     - 16, 17, 18
   * - 20 to 23
     - ``u_partition_5``
     - 3,365, 3,367, 3,366, 3,366
     - 20, 21
   * - 24 to 27
     - ``u_partition_6``
     - 3,365, 3,367, 3,365, 3,366
     - 24, 25, 26
   * - 28 to 31
     - ``u_partition_7``
     - 3,365, 3,367, 3,366, 3,366
     - 28, 29

Each chain holds 3,096 or 3,097 partition flip-flops and 269 or 270 top flip-flops, so a full load
takes 3,367 shift cycles. These lengths come from the scan shift check of record MS5, which
simulates the final netlists of the ECO layouts handed off, both levels, through every chain (12,385
scan cells in a partition, 8,627 in the top and two lock-up latches).

Scan capture is not a timed mode. The constraints time only shift, at 10 ns, and the functional
modes with ``test_mode`` at 0. At-speed capture would need a mode of its own.

Memory BIST
-----------

BIST tests the four SRAMs of every partition at once with March C-.

#. Set ``mbist_mode`` to 1 with ``scan_en`` and ``test_mode`` at 0, and ``clk`` at 1.0 GHz. The
   hit ports go not ready and the warp ports idle.
#. Raise ``mbist_start`` for one cycle, in the cycle in which ``mbist_mode`` rises or later.
   ``mbist_done`` falls in the next cycle. Release 1.2's hand-off, and the layouts before it, need
   the start at least one cycle after ``mbist_mode`` rises, and no start in the cycle in which it
   falls (the interface note, section Memory BIST).
#. Wait for ``mbist_done`` to rise, at most 2,600 cycles later.
#. Read ``mbist_fail`` while ``mbist_done`` is high. A 1 means that some SRAM gave a wrong read.
   Both bits can also be read through the register port, as bits 16 and 17 of ``STATUS``.
#. Set ``mbist_mode`` back to 0 and pulse ``rst_n`` before traffic, since BIST overwrites the
   SRAMs.

BIST with ``test_mode`` also at 1 is the power virus (412.2 mW, run SBE1). The handed-off layouts
meet the virus's drop after their IR ECOs; a layout without those ECOs should keep ``test_mode``
at 0 during BIST.

What the views assume
---------------------

* The SRAMs have a typical Liberty view only. Every corner's model times them from that view with
  10% derate on their cells, so every path through an SRAM is an estimate at SS and FF.
* Each level's model was written in a session of its own corner, on the routed database with the
  router's extraction, from the ``func`` clocks without driving cells and without the modes' case
  analysis. The models therefore hold the port arcs of every mode, and the chip's own case
  analysis on ``scan_en``, ``test_mode`` and ``mbist_mode`` picks them.
* The unit's model sees each partition through the partition's model, not through its netlist.
* The model writer leaves path exceptions with ``-through`` or ``-to`` out of a model. The unit has
  such exceptions only between ``clk`` and ``reg_clk``, which meet inside the register block, so no
  port arc depends on them.
* Each abstract blocks every metal layer that its level uses over the whole outline (M1 to M9 for
  the unit, M1 to M6 for a partition). The chip cannot route over the unit.
* The kit's extraction rules hold one model, so each level's three SPEF files are one extraction.
  They are sign-off's when the level's last sign-off read the handed-off DEF, and otherwise the
  router's own extraction without sign-off's via resistances. The manifest names which.

Open points
-----------

* Clock insertion exceeds the specification's cap of 300 ps at SS at the unit's registers: 459.6 ps
  in the hand-off (run SBE1; 459.5 ps in release 1.2's, 471.7 ps in release 1.1's, 478.9 ps in
  release 1.0's). Inside a partition the hand-off meets its 180 ps with 176.2 ps (SPE11c and
  SPE11d; 1.1's had 179.9 ps).
