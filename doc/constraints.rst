Waverly-HSR timing constraints
==============================

Waverly-HSR is timed at two levels, the top ``hsr_top`` and the hardened partition
``hsr_partition``, each in three modes. Every mode has one SDC file under
``constraints/hsr_top/`` or ``constraints/hsr_partition/``, which creates the clocks, sets the case
analysis of the mode and then sources the files shared by all modes. Times are in ps and
capacitances in fF, the units of the ASAP7 libraries.

Clocks
------

=========  =========  ================  ======================  ==============================
clock      port       func, mbist (ps)  scan_shift (ps)         relation
=========  =========  ================  ======================  ==============================
clk        clk        1000              10000                   core clock, both levels
reg_clk    reg_clk    10000             10000                   top only, asynchronous to clk
=========  =========  ================  ======================  ==============================

Every clock carries 30 ps of setup and 8 ps of hold uncertainty in every mode. Cells and nets are
derated by 5% early and late. The two SRAM macros have only a typical Liberty view, so they get
10% on their cell delays. Every input, the clocks included, is driven by ``BUFx4_ASAP7_75t_L`` and
every output sees 10 fF. These follow the Waverly-HSR specification, section Clocks, resets and
modes.

Once the clock tree is built, the flow sets ``clock_tree_built`` to 1 and sources the mode file
again. The clocks are then propagated, and every port budget is taken from the mean clock arrival
at the registers, as the sign-off helper ``at_mean_arrival`` gives it. Before the tree the budgets
count from the ideal clock edge.

Modes
-----

==========  ========  =========  ==========  ===============================================
mode        scan_en   test_mode  mbist_mode  use
==========  ========  =========  ==========  ===============================================
func        0         0          0           traffic at 1.0 GHz
scan_shift  1         1          0           shift at 100 MHz, clock gates open, reset
                                             synchronizers bypassed
mbist       0         0          1           memory BIST at 1.0 GHz
==========  ========  =========  ==========  ===============================================

The power-virus setting (``mbist_mode`` and ``test_mode`` both high) is not a mode of its own. With
``test_mode`` high every clock gate is open and the reset synchronizers pass the pin reset through,
and both of those paths are already timed in ``scan_shift``. The register paths are the same as in
``mbist``.

Case analysis stops at the first register. The partition registers ``mbist_mode`` at its edge like
its data inputs, so the logic behind that register is timed with the mode free in every mode, which
is pessimistic and needs no exception. ``test_mode`` reaches the partition's clock gates and
``scan_en`` its scan flip-flops without a register, so their case analysis does hold inside the
partition. At the top, ``test_mode`` reaches the clock gates and the reset synchronizers directly.
The top registers ``mbist_mode`` once for the hit and warp ports and the partitions' copies, and the
BIST control takes the pin itself, since it judges a start with ``mbist_mode`` sampled at the start's
own edge, so the case analysis holds on the control's start logic (in the base and counter-clear
revisions the control too read the register).

Top port budgets
----------------

Budgets are external delays. The minimum delay is 0 on every port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - in (ps)
     - out (ps)
     - modes
   * - ``hit*_valid``, ``hit*_data``, ``hit*_ready``
     - clk
     - 450
     - 450
     - func, mbist
   * - ``warp*_ready``, ``warp*_valid``, ``warp*_data``, ``warp*_key``, ``warp*_mask``,
       ``warp*_last``
     - clk
     - 500
     - 500
     - func, mbist
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``mbist_mode``, ``mbist_start``, ``scan_out``,
       ``mbist_done``, ``mbist_fail``
     - clk
     - 450
     - 500
     - func, mbist
   * - every ``clk`` port above
     - clk
     - 4000
     - 4000
     - scan_shift
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - reg_clk
     - 4000
     - 4000
     - all
   * - ``rst_n``, ``reg_rst_n``
     - none
     - 1000 (bound)
     -
     - all

The reset pins have no input delay. They are asynchronous and bounded from the pin instead, as
listed under exceptions.

Partition port budgets
----------------------

Every partition input goes straight to a register and every output comes from one, so each port
path crosses the partition edge once and the top owns the wire. We split the 1000 ps cycle at the
pin. The partition gets an external delay of 600 ps on every input and every output, in every mode,
against ``clk``. That leaves the partition 1000 - 600 - 30 = 370 ps from pin to register and from
register to pin, and gives the top 600 ps for its own register, logic, wire and buffers and the
skew between the levels.

The top's share was checked against the longest spine hop. Spine stage registers are at most about
250 um apart, and the partition pins sit on the spine-facing edge, so one hop has at most one
register, a little lane-select or bus logic and 250 um of wire. We read the delays at the SS corner
of the LVT library in the static timer (inputs driven by ``BUFx4_ASAP7_75t_L``) and added the wire
by the platform's signal-wire RC (32 ohm/um and 0.173 fF/um), as two repeated segments of 125 um.

==========================================================  ===========
step of one top-to-partition hop                            delay (ps)
==========================================================  ===========
spine register clock to output (``DFFHQNx2``)               63
one gate of lane-select logic (``AND3x1``)                  29
two ``BUFx4`` repeaters, each driving 125 um                127
wire resistance, two segments of 125 um (Elmore)            87
5% late derate on the above                                 15
skew between top and partition registers (specification)    100
total                                                       421
==========================================================  ===========

That leaves about 180 ps of the top's 600 ps for detours around channels and a wider bus
multiplexer on the egress side. The partition's 370 ps covers an input buffer, the wire to a
register near the edge and its setup time of about 23 ps, or a register's clock to output and a
buffer to the pin. These are estimates without placement, and the top's abstract timing of the
partition must confirm them.

Both levels are judged against their own budget. Sign-off does not check that the sum of the two
fits the cycle, so the top's timing through the partition's Liberty view is the real test.

Exceptions
----------

Every exception is written in the SDC with its reason next to it. There are no multicycle paths
and no full false paths.

.. list-table::
   :header-rows: 1

   * - exception
     - level
     - reason
   * - ``set_case_analysis`` on ``scan_en``, ``test_mode`` and ``mbist_mode``
     - both
     - fixes the mode, as in the modes table
   * - ``set_max_delay 1000 -ignore_clock_latency`` from ``rst_n`` and ``reg_rst_n``
     - top
     - the pin resets assert asynchronously and are released through ``hsr_reset_sync``, so they
       keep only a bound from the pin
   * - ``set_false_path -hold`` from ``rst_n`` and ``reg_rst_n``
     - top
     - no removal or hold check on an asynchronous pin
   * - ``set_max_delay 1000 -ignore_clock_latency`` from ``reg_clk`` to ``clk`` and from ``clk``
       to ``reg_clk``
     - top
     - register port crossing, see below
   * - ``set_false_path -hold`` between ``reg_clk`` and ``clk``, both ways
     - top
     - the clocks are asynchronous

The register port crosses between the clocks only inside ``u_register_block``. The request level
(``req_level``, on ``reg_clk``) and the acknowledge level (``ack_level``, on ``clk``) each go
through a two-stage ``hsr_sync``. The command (``req_write``, ``req_addr``, ``req_wdata``) and the
read data (``core_rdata``) are held by the handshake while the level that qualifies them is high.
Each held bus is launched on the same edge as its level. The level needs two edges of the
receiving clock in its synchronizer before the bus is used at the next one, so a bound of one core
period on every crossing wire leaves at least a full cycle of margin.

The partition has no exceptions but its case analysis. Its ``rst_n`` is a registered copy from the
top's reset tree and is timed like any other input.

Flow notes
----------

* The partition's timing views are written from ``constraints/hsr_partition/views.sdc``, one
  session per corner. It leaves out the driving cells, which would otherwise be counted into every
  arc, and the case analysis of the modes. The view then holds the port arcs of every mode, and the
  top's own case analysis on ``scan_en``, ``test_mode`` and ``mbist_mode`` picks them. A view
  that the static timer wrote from ``func.sdc`` of a placed partition had no arcs at all on those
  three pins, so the top could not have timed them in ``scan_shift`` and ``mbist``. The partition's drivers stand in ``drivers.sdc``,
  which its shared file sources unless the Tcl variable ``skip_drivers`` is 1.
* The mode files find the shared files next to themselves, so they can be read from any working
  folder. They source the sign-off helper from ``/opt/signoff/sdc.tcl``, so the synthesis reader
  needs that folder among those it may read.
* Sign-off reads the layout flat. The constraints therefore name only ports, clocks and library
  cells.

Open points
-----------

* In ``scan_shift`` the pin reset passes the bypass in ``hsr_reset_sync`` and reaches every top
  register that the core reset clears, and the 1000 ps bound holds on all of those paths. The
  buffer tree from ``rst_n`` must fit that bound across the whole spine. If it cannot, the bound in
  this mode must be revisited against the locked ``max_delay_ns`` of 1.0 ns.
* A scan chain that runs from a ``clk`` register into a ``reg_clk`` register would lose its shift
  hold check to the hold false path between the clocks. Chains must keep the two clocks apart.
* The partition's timing view has no conditional arcs, so the top times ``scan_in`` into the
  partitions at 1.0 GHz in ``func`` and ``mbist`` against the 450 ps budget, although the scan
  input is only used in shift. The first scan flip-flop of each partition chain must therefore sit
  near its ``scan_in`` pin.
* Synthesis builds the test-mode bypass in ``hsr_reset_sync`` as a multiplexer with a consensus
  term of ``rst_n`` and the synchronizer output. The raw reset then reaches the core reset tree
  structurally, past the case analysis on ``test_mode``, and the reset crossing check fails in
  ``func`` on a netlist of the current RTL. The bypass must be built so that ``test_mode`` gates
  every path from the pin.
