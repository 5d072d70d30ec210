Waverly-HSR specification
=========================

Waverly-HSR regroups ray-tracing hits by shader key, so that each warp sent to the shader engine
runs one material. Hits enter on four ports at the north edge, are hashed to one of eight bucket
partitions, collected into 32-hit pages, sorted by hint, and leave as warps on two ports at the
south edge. The block is built in ASAP7 at 1.0 GHz as two levels: eight copies of one hardened
partition, ``hsr_partition``, and the top, ``hsr_top``, which holds the ingress, the crossbar, the
egress arbiter, the register port and test control in a spine between two rows of partitions.

The ports and registers, the reset rules and the figures that the testbench prints are defined in
the Waverly-HSR interface note. This document gives the structure behind them.

Data flow
---------

A hit is taken at a hit port into a two-entry skid buffer. The allocator reads the four head hits,
hashes each key to a partition and grants every head hit whose partition has a credit left, in
round-robin order of the ports, so that one partition can take all four in a cycle. Granted hits
go on two broadcast buses, one per half of the spine, as four lanes of valid, partition index and
record. At each partition a lane selector in the top turns the index into that partition's four
lane valids.

In the partition, the ingress FIFO takes up to four hits a cycle and gives two a cycle to the
directory. The directory holds ``BUCKETS`` open buckets, each with its key, its page, its fill
count, a partial row of up to three entries, and its age. A completed row of four entries goes to
the row writer, which writes it to the bucket SRAM that the row's parity selects. When a page's
eighth row, or its last partial row on a close, is in the SRAM, the page enters the page queue.

The page reader takes queued pages in order and reads each two rows a cycle, one from each bucket
SRAM, so that each cycle gives one run of eight entries. It then returns the page to the free-page
list. The sorter orders each run by hint. Each sorted run is written to a staging SRAM, runs 0 and
2 of a page to one SRAM and runs 1 and 3 to the other. The merge reads a page's four runs back
into run registers and, in a one-cycle loop, picks the lowest hint of the four run heads and
advances that run, giving one hit a cycle. The egress buffer packs four hits a beat.

The top's warp arbiter pulls beats from the partitions onto the two warp ports. Each partition
announces its beats ahead, and the arbiter pulls them at one beat per cycle per port. Every
partition sits the same number of pipeline stages from the centre of the spine, so pulls issued
in different cycles never meet on a shared bus, and a port can take the next warp, from any
partition, in the cycle after the last beat of the previous one.

Units
-----

Top, ``hsr_top``:

=====================  ===============================================================
unit                   job
=====================  ===============================================================
hit ingress            a registered skid buffer of two entries per hit port
hash                   seeded hash of the key to a partition index
allocator              grants the head hits for which the partition holds credits
spine ingress          two broadcast buses, pipelined, with a lane selector per partition
spine egress           per half and per warp port, one shared beat bus, pipelined
warp arbiter           keeps each partition's announced beats and pulls them onto ports
egress skid buffers    one per warp port, deep enough for the pull round trip
register block         the register port, its crossing to ``clk``, the registers
reset and test         reset synchronizers, reset tree, reset-done collection, BIST control
=====================  ===============================================================

Partition, ``hsr_partition``:

=====================  ===============================================================
unit                   job
=====================  ===============================================================
ingress FIFO           32 entries, four writes and two reads per cycle
directory              ``BUCKETS`` open buckets in flip-flops, two lookups per cycle
free-page list         64 pages of eight rows
row writer             writes completed rows to the bucket SRAMs, a short queue per SRAM
page queue             closed pages, in order, each entered once all its rows are written
page reader            two rows per cycle, one from each bucket SRAM
sorter                 eight-input network of 19 compare-exchange elements, depth 6
staging                two 64 x 256 SRAMs of sorted runs, 32 pages
merge                  four run registers and a one-cycle pick-and-advance loop
egress buffer          16 beats, beat announcements, pulls
memory BIST            a March C- engine for the four SRAMs
=====================  ===============================================================

Directory rules
~~~~~~~~~~~~~~~

The directory takes up to two hits a cycle from the FIFO, on lookup lanes A and B, in FIFO order.
The result must equal two lookups made one after the other.

* Lane B compares its key with lane A's in the same cycle. When they are equal, lane B takes lane
  A's outcome: the same bucket and the next slot, or the bucket and page that lane A opens.
* When lane A misses (it opens a bucket, takes the last free bucket, or evicts) and lane B's key
  differs, lane B is held for the next cycle. Lane B therefore never uses a bucket that lane A has
  just taken or evicted, and two misses in one cycle never pick the same bucket.
* When the second hit in a cycle fills a page that lane A's hit has not, the page closes exactly
  once.
* A miss with a free bucket opens it and takes a free page. A miss with every bucket open closes
  the bucket opened longest ago and reopens it for the new key with a new page.
* With no free page, the directory stalls until one returns. Credits then stop and the hit ports
  fill.
* While the row writer or the page queue has no room, the directory stalls, lookups and timeout
  closes alike. Under back pressure from the warp ports this is where it stalls, not for a free
  page.

A page's rows alternate between the two bucket SRAMs by row parity: row ``r`` of page ``P`` is
word ``4 * P + r / 2`` of SRAM ``r % 2``. A page enters the page queue only when its count of
written rows shows every row in its SRAM.

Latency budget
~~~~~~~~~~~~~~

Hit taken at port in cycle t0; the budget inside the top and the partition is:

=========================================================  =========
step                                                       cycle
=========================================================  =========
hit in the skid buffer                                     t0 + 1
allocator grant registered at the centre                   t0 + 2
two spine stages, hit at the partition's ingress pins      t0 + 4
partition: ingress register, FIFO, directory               t0 + 8
page full in the directory (f)                             t0 + 8
first beat announced at the partition's pins               f + 14
pull at the partition's pins                               f + 19
beat at the partition's pins                               f + 21
two spine stages and the port register                     f + 24
=========================================================  =========

The page-full to first-beat figure, 24 cycles, holds with the merge loaded from the staging SRAMs.
If the partition finds it cannot announce within 14 cycles, the merge may load a page straight
from the sorter when it is idle.

Memories and wrappers
---------------------

Each partition has four SRAMs behind wrappers, which also hold the BIST multiplexers.

=======================  ====================  ==============  ================
wrapper                  kit macro             size (um)       per partition
=======================  ====================  ==============  ================
``hsr_sram_bucket``      ``fakeram_256x128``   16.72 x 84.0    2
``hsr_sram_staging``     ``fakeram7_64x256``   33.25 x 46.8    2
=======================  ====================  ==============  ================

Both macros are single-port: ``clk``, ``ce_in``, ``we_in``, ``addr_in``, ``wd_in`` and ``rd_out``,
with read data in the cycle after the access. Both have a typical Liberty view only, so timing
carries a 10% derate on them and figures that rest on them are estimates. The kit ships no
simulation model of ``fakeram7_64x256`` and its model of ``fakeram_256x128`` merges a write with
the old word, so the project has its own models of both in ``rtl/models``.

Wrapper ports, same for both with ``AW`` and ``DW`` of the macro:

==================  =====  ======  ========================================
port                dir    width   use
==================  =====  ======  ========================================
clk                 in     1       clock
mbist_mode          in     1       1: the BIST inputs drive the macro
ce                  in     1       functional access
we                  in     1       functional write
addr                in     AW      functional address
wdata               in     DW      functional write data
bist_ce             in     1       BIST access
bist_we             in     1       BIST write
bist_addr           in     AW      BIST address
bist_wdata          in     DW      BIST write data
rdata               out    DW      read data, one cycle after the access
==================  =====  ======  ========================================

Other wrappers: ``hsr_clock_gate`` (``clk``, ``enable``, ``test_enable``, ``gated_clk``) around
the kit's ICG cell, ``hsr_sync`` (a two-stage synchronizer of one bit, with reset) and
``hsr_reset_sync`` (asynchronous assert, two-stage release, bypassed in test mode).

Clocks, resets and modes
------------------------

=========  =========  ==========================  ================================
clock      port       period                      domain
=========  =========  ==========================  ================================
clk        clk        1.0 ns (func, mbist),       everything but the register port
                      10 ns (scan_shift)
reg_clk    reg_clk    10 ns, asynchronous         the register port's own side
=========  =========  ==========================  ================================

Uncertainty is 30 ps for setup and 8 ps for hold on every clock in every mode. OCV is 5% early and
late, 10% on the SRAMs. Skew across the hierarchy, top and partition registers together, is at most
100 ps.

``rst_n`` and ``reg_rst_n`` are active low and asynchronous at the pins, each through its own
synchronizer. The core reset reaches the partitions through three more stages, one per column in
the spine, one at each partition's pins and one inside the partition. These stages clear
asynchronously as soon as the core reset falls and release one clock apart, so that no partition
runs on its power-up state once the reset is asserted. They are the only flip-flops with an
asynchronous reset besides the synchronizers, and they stay off the scan chains, since no ASAP7
scan flip-flop has an asynchronous reset. In test mode the pin reset drives them through the
synchronizer's bypass. Every other flip-flop has a synchronous reset. The partitions return
``reset_done``, and no hit port takes a hit until all eight are set.

The bypass is written as an AND-OR, ``sync_stage2 | (test_mode & rst_n_in)``, rather than a mux.
A low pin has already cleared ``sync_stage2``, so both forms give the same reset, but synthesis
built the mux with a consensus term that let the raw pin into the core's reset logic past the
case analysis on ``test_mode``.

Clock gates use the kit's ICG cell behind ``hsr_clock_gate``, with the test enable on
``test_mode``. They gate every wide register group: partial rows, run registers, the egress buffer
and the spine stages.

==============  ============  =========  ============  ====================================
mode            scan_en       test_mode  mbist_mode    clocks
==============  ============  =========  ============  ====================================
func            0             0          0             clk 1.0 GHz, reg_clk 100 MHz
scan_shift      1             1          0             both 100 MHz
mbist           0             0 or 1     1             clk 1.0 GHz, reg_clk 100 MHz
==============  ============  =========  ============  ====================================

Sizing
------

``BUCKETS`` is the module parameter of ``hsr_partition``, planned at 16 and allowed from 12 to 20.
Its default is the value used, since a hardened block is instantiated without overrides. The first
placement (run P1) gave 38,000 cells at 16 buckets, and a bucket costs about 650 cells, so
``BUCKETS`` is 12, the lowest value allowed and the nearest to the requirements' estimate of
26,000 cells a partition.

Planned size
~~~~~~~~~~~~

We plan about 40,000 placed cells a partition and 40,000 at the top, 360,000 in all, counted
without fill and taps. The plan is derived from the registers, whose number the throughput rules
fix, and from two measured ratios: synthesized cells per register and placed cells per synthesized
cell. Registers are counted in the synthesized netlists by instance name. A gate without a name is
counted with the unit of the nearest register that it feeds, or with the unit of its driving
register when it feeds only ports or partition pins.

=========================  =========  ==================
partition unit             registers  synthesized cells
=========================  =========  ==================
ingress FIFO               1,646      3,015
directory                  2,284      8,543
free-page list             71         476
row writer                 1,110      3,580
page queue                 489        699
page reader                333        918
sorter                     572        3,496
staging                    734        2,249
merge                      2,195      4,804
egress buffer              2,648      4,637
memory BIST                83         978
pin registers and control  221        451
total                      12,386     33,846
=========================  =========  ==================

=========================  =========  ==================
top unit                   registers  synthesized cells
=========================  =========  ==================
hit ingress                431        944
allocator                  329        1,122
spine ingress              2,572      7,290
spine egress               1,808      4,870
warp arbiter               412        2,723
egress skid buffers        2,716      5,431
register block             195        735
reset and test             180        410
total                      8,643      23,525
=========================  =========  ==================

Both levels synthesize to 2.7 cells per register. Layout then adds cells and leaves the count of
flip-flops alone. The scan swap replaces each plain flip-flop by the kit's scan flip-flop under the
same name, which adds area but no cells. With the swap and resizing, a partition's flip-flops grow
from 3,613 to 4,530 um2. The cells that layout adds are clock tree buffers, buffers at the ports,
hold buffers, repeaters and restructured gates for setup and slew, and a few tie cells and scan
output buffers. A few hundred synthesized gates are removed by the restructuring. Measured on runs
P8 and T8 with ``scripts/count_added_cells.py``:

==============================  ==========  ==========
item                            partition   top
==============================  ==========  ==========
synthesized cells               33,846      23,525
hold buffers                    3,506       5,582
repeaters on the spine buses    0           6,830
other repair                    1,853       1,422
restructured gates              164         364
clock tree                      609         609
port buffers                    386         470
tie cells, scan and lock-up     5           35
synthesized gates removed       -225        -346
placed cells                    40,144      38,491
placed over synthesized         1.19        1.64
==============================  ==========  ==========

The partition grows by a fifth in layout, so 12,386 registers give about 40,000 placed cells. The
top grows by two thirds, because its buses run up to half the die's length between register stages,
and because the paths through the spine's egress stages take 3,521 of its 5,582 hold buffers. Routed
runs with 12 buckets gave 37,844 to 40,971 cells a partition (runs P2 to P8) and 38,165 to 40,639 at
the top (runs T4 to T8), all within 5.4% of the plan. Runs P7 and T7, the layouts of runs SP3 and
ST3, hold 361,204 cells in all.

The requirements estimate 26,000 cells a partition, 17,000 for the top's own logic and 225,000 in
all. The difference lies in the flip-flops. Their number is set by the throughput rules: four hits
a cycle into the 32-entry ingress FIFO, the directory's partial rows for two lookups a cycle, the
row queues in front of the bucket SRAMs, four run registers of eight entries for a one-cycle merge,
and 16 egress beats to cover the pull round trip. These five units hold 9,883 of the partition's
12,386 registers. As scan flip-flops the registers take 59% of the partition's placed cell area
(4,530 of 7,647 um2 on run P8), and the logic around them synthesizes to 21,460 cells. At 26,000
cells, the estimate would leave 13,600 cells for that logic and for everything that layout adds.
At the top, the egress skid buffers and the two spine buses hold 7,096 of its 8,643 registers.

Partition internals
-------------------

The partition is split into an ingress side, ``hsr_partition`` with the FIFO, directory, free-page
list, row writer, page queue and page reader, and a sorting side, ``hsr_sort_merge`` with the
sorter, staging, merge and egress buffer. The two meet at a stream of runs.

==================  =====  ======  ====================================================
signal              dir    width   use
==================  =====  ======  ====================================================
run_valid           out    1       a run is offered (from the page reader)
run_ready           in     1       the sorting side takes it
run_entries         out    256     eight entries, entry e in bits 32e+31:32e
run_index           out    2       run number in its page, 0 to 3
run_last            out    1       last run of the page
run_count           out    6       hits in the page, 1 to 32, on every run of it
run_key             out    16      key of the page
==================  =====  ======  ====================================================

A page gives ``ceil(run_count / 8)`` runs, in index order and back to back. Entry e of run r is
valid when ``8 * r + e < run_count``; other entries hold no data and sort last.

``hsr_sort_merge`` receives ``egress_pull`` and ``egress_pull_port`` from the partition's input
registers, one cycle after the pins, and drives ``egress_avail``, ``egress_avail_last`` and the
``egress_beat_*`` outputs from its own flip-flops, which are the partition's output registers. It
owns the two staging SRAM wrappers and brings out their BIST inputs and read data; the ingress side
does the same for the bucket SRAMs, and ``hsr_partition`` joins both to ``hsr_mbist``.

Floorplan
---------

The outline is wide and short, about 5 to 1. A spine runs east to west through the middle, with
four partitions north of it and four south. A hit enters at the centre of the north edge, drops
through the centre channel to the spine and runs along it, up to half its length, to its partition.
Its warp runs back along the spine to the centre and leaves through the south row's centre channel.

Partition outline
~~~~~~~~~~~~~~~~~

The macros stay upright. ASAP7 is a FinFET process whose fins and gates run one way over the whole
die, so a macro may only be placed R0, MX, MY or R180. The bucket SRAMs, 84.0 um tall, therefore
stand at the west and east ends of the partition with their pins facing inward, and the staging
SRAMs lie along the outer edge near the middle, pins facing each other, with the merge between them.
The ingress FIFO, the directory and the egress buffer sit along the spine edge, and the sorter
between the bucket SRAMs and the spine edge.

The outline was first sized from the plan's 26,000 cells (243 x 87.5 um). The first placement
(run P1) held the partition at 64.6% of that core, so the outline was derived again from measured
areas, first from a routed partition with ``BUCKETS`` at 12 (run P2), which gave 272.05 x 93.42 um
(5,038 sites by 346 rows) and 53.6% to 54.5% in runs P3 to P6. The reset stage's kit flip-flop
changed synthesis enough that the same outline routed at 54.9%, so the width was derived once more
from that routed partition, with the height kept at 346 rows:

==============================================  =====================
item                                            figure
==============================================  =====================
standard cells and taps, routed                 7,815 um2
SRAMs, 2 x 16.72 x 84.0 + 2 x 33.25 x 46.8      5,921 um2
core for 54% utilization                        25,438 um2
core height, 342 rows of 0.27 um                92.34 um
core width, 25,438 / 92.34                      275.48 um, 5,102 sites
die, with a 0.54 um inset on each side          276.59 x 93.42 um
==============================================  =====================

The routed partition in this outline (run P7) is at 53.7%. With channels of at most 12 um the die
is 1,142.3 x 224.9 um, 5.08 to 1: four partitions and three 11.99 um channels across, and two
partition rows of 93.42 um about a 38.07 um spine.

Utilization is standard cells and taps plus macros over the core, on the routed database, and is
measured by the project's floorplan check. All partition pins, scan included, lie on the
spine-facing edge; the outer edge is the die edge, and the abstract blocks M1 to M6 over the
partition. The clock pin is at the centre of that edge. The north row uses the master as drawn
(R0), with its pins on its south edge, and the south row is the master mirrored about the x axis
(MX), so that pins face the spine in both rows.

Spine and channels
~~~~~~~~~~~~~~~~~~

The spine carries in each half a broadcast bus of 208 wires (four lanes of valid, index and
record), two beat buses of about 150 wires, and about 60 wires of credits, announcements, pulls,
configuration, BIST and reset. In a 38 um spine, M4 (48 nm pitch) and M6 (64 nm pitch) give about
1,380 horizontal tracks. The via stacks from the M2 rails to the M5 straps cost one or two M4
tracks a rail (140 to 280), the M6 strap pairs that join M5 to M7 about 70, and the router holds
back a quarter, which leaves about 770 tracks for the buses. The buses fill at most 80% of them.

Register stages on the spine are at most about 250 um apart. The far partitions' first egress
stage sits in the channel between the two partitions of a row, and the second stage, where the
half's beats for one port meet, sits at the inner partition. The channels between partitions are
at most 12 um wide; the two centre channels carry the hit and warp buses, the others the scan
chains to their ports.

==========================  ========================================
item                        figure
==========================  ========================================
partition                   276.59 x 93.42 um
spine                       38.07 um high (141 rows), full width
channels                    11.99 um
die                         1,142.3 x 224.9 um
==========================  ========================================

Layers, power and IR
--------------------

Partitions route on M1 to M6 and bring their supply pins out on M6. The top routes on M1 to M7.
M8 and M9 carry power only. The partition grid is M1 and M2 rails, M5 vertical straps over the
logic and the SRAMs, and M6 horizontal straps, which are its supply pins. Each strap's pin is
written in pieces one M5 pitch (5.4 um) long. The top's drop analysis draws a block's current at
the centre of each pin shape, and with one shape a strap the current of a partition entered at a
few points and crowded on the M6 pins.

The top's grid is M7 (vertical), M8 (horizontal) and M9 (vertical) over the whole die, with the M7
straps dropping onto the partitions' M6 pins. The spine and the channels have M1 and M2 rails, M5
vertical straps and horizontal M6 strap pairs that join M5 to M7 (both vertical), and no M4
straps. Widths and pitches are per net pair:

=====  =========  ==========  ================================================
layer  width      pair pitch  reason
=====  =========  ==========  ================================================
M5     0.12 um    5.4 um      rails reach a strap within 2.7 um; the partition's
                              0.216 um took the M5 tracks that the partitions'
                              pin fields need
M6     0.288 um   6.48 um     joins M5 to M7 in the spine and channels, where
                              the clock tree's root buffers sit
M7     0.544 um   10.8 um     the kit's widest M7; also the top's routing layer
M8     2.0 um     6.0 um      the kit's widest M8
M9     2.0 um     12.5 um     a pair centred on each bump column and at each
                              quarter pitch between
=====  =========  ==========  ================================================

The first grid (M6 0.16 um every 12.96 um, M8 1.6 um every 10.8 um, M9 1.6 um every 25 um)
read 3.03% on VDD and 3.26% on VSS at the workload's power, worst at a neighbour of the clock
tree's root buffers in the centre channel and at the partitions' pins. The derivation of this
grid, with trial analyses, is in the run record T5.

Bumps lie on a 50 um grid over the whole outline, alternating VDD and VSS, so each rail's nearest
bumps are 71 um apart. Each bump is a 16 um pad, and the IR sources at the top are the points of
the M9 straps under its pad. The requirement is 3% static drop per rail at 1.25 times the
workload's power, which is 2.4% at the workload's power, the figure that sign-off computes. The
levels share it: 0.6% inside a partition from its M6 pins, and 1.8% from the bumps to the top's
cells and the partitions' pins. SRAMs count 3.0 mW each for ``fakeram_256x128`` and 2.5 mW for
``fakeram7_64x256``.

Two workloads give power. The sustained workload is the testbench's ``workload`` run, with keys over
all eight partitions at four hits a cycle. The power virus is the testbench's ``virus`` run, memory
BIST in every partition with ``test_mode`` high, so that every SRAM is accessed on every cycle and
every clock gate is open, the sorter's and the merge's included. Before the ECO the grid must meet
the limit on the sustained workload; the ECO then adds straps and vias and spreads clock buffers
until it meets the virus. The four-partition run, in which each used partition works at twice the
sustained load, is also checked for IR drop.

Spare cells and metal-only changes
----------------------------------

From release 1.2 on, both levels carry clusters of spare cells, so that a later functional fix can
be made in metal alone. Every cluster holds the same 22 spare cells, all of the kit's regular
threshold flavour, and three tie cells:

===========  =======  ================================================
cell         count    note
===========  =======  ================================================
INVx2        3
NAND2x1      3
NOR2x1       3
AOI21x1      2
AOI22x1      1
OAI21x1      2
OAI22x1      1
XOR2x1       2
BUFx2        2        also for hold repair, since a metal-only change
                      can add no cell
BUFx4        1        also for hold repair
SDFHx1       2        scan flip-flops, on no scan chain
TIELOx1      3        tie-low cells
===========  =======  ================================================

The tie cells hold every data input of the spares low, the flip-flops' D, SI and SE included. The
outputs are left unloaded. A spare flip-flop takes ``clk`` from an ungated leaf of the clock tree,
so it is timed like any register and a change that uses it rewires no clock. Instances are named
``spare_CC_KIND_N`` (cluster, kind and index), and the scan, floorplan and flat timing checks use
the name to list them.

The placement stage inserts the clusters after scan stitching and the constraint checks, before
the clock tree, and legalizes them in place. Combinational spares and tie cells are marked so that
later repair leaves them alone. Spare flip-flops are not marked, because the tree builder refuses a
flip-flop marked that way.

Spares are about 1% of each level's logic cells. The cluster centres come from a weighted k-means
over the positions of the registers, started from the farthest-point spread. Registers of the
directory, the page reader and the merge in the partition, and of the register block, flush
control, spine control and warp arbiter at the top, are weighted three times. A further cluster is
then added at the farthest register until every register lies within 36 um of a centre. The rule
is 40 um, and 4 um is left for legalization. The project's floorplan check holds the rule:

* every cluster has the mix above and lies within 10 um of its centre,
* spares are 0.8% to 1.5% of the level's logic cells,
* no register is farther than 40 um from a cluster.

The measured counts and distances of each level are in its run records.

Counter clear
~~~~~~~~~~~~~

Release 1.2 adds the counter clear of the Waverly-HSR interface note (section Counter clear) as a
metal-only change, and its hand-off is built from the changed layout. The base revision (releases
1.0 and 1.1, and the base layout of 1.2) keeps read-only counters. In the register block, each
counter's synchronous reset term becomes core reset or a write to the counter's address, where a
write is the core-side access strobe (the synchronized request not yet acknowledged) with the
write bit. This RTL change is kept as a patch to a copy of the RTL, and the frozen RTL is
unchanged.

The change is made on the top's final database after its power-virus ECO, and the partition's ECO
views are unchanged. For each counter one spare AOI21 computes run AND NOT (write strobe AND
address decode), and a spare BUFx4 drives the result to the counter's 32 bits. The AOI21 takes
nets that exist in the base netlist: the write strobe and the counter's address decode on its AND
inputs, and the inverted run term of the register block's synchronous reset on its OR input. The
nets whose pins change are routed with every other net held as fixed special wiring, and their
wiring is spliced into the edited layout. No cell is added, removed, moved or resized, fill and
ties included.

The change has its own sign-off configuration, ``hsr_top_counter_eco``. It compares the layout with
the power-virus ECO's (base layers, pins and outline) and proves equivalence with the patched RTL
resynthesized.

BIST start
~~~~~~~~~~

A second metal-only change, made on the counter clear change's database, has the BIST control judge
a start against ``mbist_mode`` as sampled at the start's own edge (the Waverly-HSR interface note,
section Memory BIST). That is the sample which travels beside the start to every partition, where
the start is judged again, so a start runs in every partition or in none. In RTL terms the
control's mode input is the pin instead of the spine control's centre register, kept as a second
patch on the copy of the RTL. In the netlist the control's inputs that read the register move to
the pin's net behind its port buffer, and the start bit to the partitions, which read an AND2 of
the register and the run term shared with the column mode registers, moves to the AND2 that forms
the register's next state from the pin and the same run term. No cell is added, removed, moved or
resized, and no spare is needed. The registered mode keeps gating the hit ports, the warp arbiter
and the warp skid buffers, which the partitions do not judge again.

The change has its own sign-off configuration, ``hsr_top_bist_eco``, which compares the layout with
the counter clear change's and proves equivalence with the RTL with both patches resynthesized.
The pin's new paths are held by case analysis in every mode, so the change's own timing session
times them in ``mbist`` with the case analysis lifted.

Test
----

Full scan: 32 chains at the top, each a partition's chain of about 3,100 flip-flops (four per
partition) plus about 270 top flip-flops nearest it, so each top chain runs along one partition and
reaches its ports through the channel beside it. Scan flip-flops are the kit's ``SDFH`` cells,
swapped in after the floorplan and stitched by location. A chain never ends on a synchronizer's
first stage.

The register port's ``reg_clk`` flip-flops are kept together in one segment of their chain, with a
lock-up latch (``DLLx1``) at each change between ``clk`` and ``reg_clk``, and in ``scan_shift`` the
two clocks are timed as related. Without the latch a ``reg_clk`` flip-flop, whose tree is short,
would change its scan output before a ``clk`` flip-flop at the end of a long tree captures it.

Memory BIST runs in all partitions at once from ``mbist_start`` and must pass in the testbench on
the final netlist.

Clock insertion
~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the block's registers, and the chip's tree is
balanced to the block's insertion delay. The insertion delay is still kept short so that the warp
ports' output budget does not depend on a long balanced path: at the slow corner the mean clock
arrival at the registers is at most 300 ps from the ``clk`` pin, of which at most 180 ps inside a
partition, the same mean that the port budgets count from. The warp port registers sit at the
early end of the allowed skew.

Each partition's tree has one leaf cell in front of every register. The clock gates of the RTL
are split in the layout into copies that share their clock, enable and test enable, one to each
compact group of at most 32 registers, placed at the group's median and sized ``ICGx8DC``; the
free registers get ``BUFx12f`` leaf buffers in the same groups. A root buffer at the pin and two
buffer levels reach the leaf cells. At the top the tree builder grows the tree from the ``clk``
pin and balances the top's registers to the partitions' registers through the partitions' timing
views.

The least delay from the ``clk`` pin to the partitions follows from the kit's figures. To the farthest
partition clock pin is about 560 um: 110 um down the centre channel and 430 um along the spine,
and the stubs across it. A wire of width *w* has the sheet resistance of the kit's minimum-width
figure (0.380 ohm a square on M6, 0.401 on M7) over *w*. Its capacitance is taken as the
minimum-width figure (0.176 fF/um on M6, 0.147 on M7), which a wider wire never undercuts, so each
figure below is a lower bound. A stage is the buffer's slow-corner table delay at the slew that
the stage before it hands on, plus the wire's Elmore delay. The best number of equal stages for
560 um, from ``scripts/clock_floor.py``:

=======  ==========  ==========  ==========  ==========  ==========
layer    0.032 um    0.160 um    0.288 um    0.416 um    0.544 um
=======  ==========  ==========  ==========  ==========  ==========
M6       229 ps      122 ps      92 ps       80 ps       74 ps
M7       212 ps      110 ps      83 ps       73 ps       67 ps
=======  ==========  ==========  ==========  ==========  ==========

Each entry is the best of ``BUFx12f``, ``BUFx16f`` and ``BUFx24``. At the minimum width the wire
needs three or four repeaters and at least 212 ps, more than the 120 ps that the cap leaves the
top once a partition takes 180 ps. From 0.288 um one ``BUFx24`` drives the whole length in 83 to
92 ps. The width table steps from 0.032 um to 0.160 um, so a double-width rule is not a legal
wide wire.

Sign-off extracts every wire with the resistance of the minimum width, because the kit's
extraction rules hold that width alone, so for sign-off only the 0.032 um row applies. A trunk
of 0.288 um wires that the flow's own extraction put at 173 to 207 ps to the partition pins had
slews of 0.45 ns at the outer columns in sign-off. The cap of 300 ps is therefore out of reach
at the top in sign-off's terms: the farthest partition pin needs at least 212 ps, and the
partition 180 ps behind it.

RTL freeze
----------

The RTL is frozen at commit ``489f95c``, on which both levels pass their gate-level runs from every
start (runs SP3 and ST3). Later commits to ``rtl/`` change one comment and no logic. From then on an
RTL change needs a reason from a report, a review or a failing test, and a change to the
architecture gets the same review as the plan. The counter clear of release 1.2 and the BIST start
change are kept as patches to a copy of the RTL (section Spare cells and metal-only changes). The
testbench's coverage, at least 90% of lines and of branches, is part of the landing checks from the
freeze on; no line or branch is excluded.
