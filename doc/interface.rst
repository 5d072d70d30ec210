Waverly-HSR interface
=====================

This note defines what is seen at the ports of ``hsr_top`` and ``hsr_partition`` and in the
registers. It is written so that a testbench can be built from it alone. Cycle numbers count rising
edges of the named clock. A transfer happens on a rising edge at which both ``valid`` and
``ready`` are high.

The top exists in three revisions. In the base revision (releases 1.0 and 1.1, and the base layout
of release 1.2) the counters are read-only. The counter-clear revision, from which release 1.2 is
handed off, is a metal-only change to that layout in which a write clears a counter. The BIST-start
revision, from which the hand-off is built, is a metal-only change to the counter-clear
revision that judges a BIST start against ``mbist_mode`` as sampled with it (see Memory BIST).
What this note says of the counter-clear revision's registers holds for the BIST-start revision too.

Hit and warp formats
--------------------

A hit is a 48-bit record.

============  ========  ==========================================
field         bits      meaning
============  ========  ==========================================
thread        47:28     thread ID
key           27:12     shader key
hint          11:0      quantized hit position or material hint
============  ========  ==========================================

Inside a warp the key is carried once, on the ``warp*_key`` sideband, and each entry is 32 bits:
thread in bits 31:12 and hint in bits 11:0. A beat carries four entries, entry 0 in bits 31:0,
entry 1 in bits 63:32 and so on.

Top-level ports
---------------

Every input is sampled on the rising edge of its clock and every output is driven from a flip-flop,
except ``rst_n`` and ``reg_rst_n``, which are asynchronous.

===================  =====  ======  =========  ===========================================
port                 dir    width   clock      use
===================  =====  ======  =========  ===========================================
clk                  in     1                  core clock, 1.0 GHz
rst_n                in     1       async      core reset, active low
hit0..3_valid        in     1       clk        hit offered
hit0..3_ready        out    1       clk        hit port can take a hit
hit0..3_data         in     48      clk        hit record
warp0..1_valid       out    1       clk        beat offered
warp0..1_ready       in     1       clk        receiver takes the beat
warp0..1_data        out    128     clk        four entries
warp0..1_key         out    16      clk        shader key of the warp, on every beat
warp0..1_mask        out    4       clk        valid entries of the beat
warp0..1_last        out    1       clk        last beat of the warp
reg_clk              in     1                  register port clock, 100 MHz
reg_rst_n            in     1       async      register port reset, active low
reg_req              in     1       reg_clk    request
reg_ack              out    1       reg_clk    acknowledge
reg_write            in     1       reg_clk    1 for a write, 0 for a read
reg_addr             in     4       reg_clk    register address
reg_wdata            in     32      reg_clk    write data
reg_rdata            out    32      reg_clk    read data, valid while reg_ack is high
scan_en              in     1       clk        scan shift enable
test_mode            in     1       clk        test mode (static)
scan_in              in     32      clk        scan chain inputs
scan_out             out    32      clk        scan chain outputs
mbist_mode           in     1       clk        memory BIST mode (static)
mbist_start          in     1       clk        starts a BIST run
mbist_done           out    1       clk        BIST run finished
mbist_fail           out    1       clk        BIST found a mismatch
===================  =====  ======  =========  ===========================================

Hit ports
~~~~~~~~~

Each of the four hit ports takes at most one hit per cycle. ``hit*_ready`` comes straight from a
flip-flop and does not depend on ``hit*_valid`` in the same cycle. A source may raise or drop
``hit*_valid`` at any time, and a hit is taken only in a cycle where both are high.

All four ports are equal: any key may arrive on any port. Hits taken from one port keep their order
for each key. The order in which hits of one key from different ports are placed in pages is free.
Within one key, each port's hits are placed in pages in the order in which that port took them, so
two warps of one key never hold hits of one port out of order: every hit in a warp was taken from
its port before every hit of the same key and port that is in a later warp.

Every ``hit*_ready`` is low while ``rst_n`` is low, until every partition has left reset, while a
flush command is being issued (until every hit taken before it has reached its partition, a few
cycles without back pressure), and from the second rising edge after the one that samples
``mbist_mode`` high. Otherwise it is low only when the unit has no room for the hit. A hit port
whose oldest waiting hit is for a partition without room takes no further hits.

Partition choice
~~~~~~~~~~~~~~~~

A hit goes to partition ``p`` given by its key and the 16-bit hash seed::

    x = key ^ seed
    p = x[2:0] ^ x[5:3] ^ x[8:6] ^ x[11:9] ^ x[14:12] ^ {2'b00, x[15]}

Partition ``p`` is instance ``u_partition_p``. The seed has reset value 0.

Warp ports
~~~~~~~~~~

A warp is one page of hits of one key, at most 32 entries, sent as ``ceil(n / 4)`` beats. The
entries are in non-decreasing hint order; the order of entries with equal hints is free.
``warp*_key`` holds the key on every beat. ``warp*_mask`` has one bit per entry, set for a valid
entry. Every beat but the last has mask ``4'b1111``; the last beat has its valid entries in the low
positions (``4'b0001``, ``4'b0011``, ``4'b0111`` or ``4'b1111``). ``warp*_last`` is high on the last
beat only. Entries whose mask bit is low are zero.

Beats of one warp stay on one port, in order, and are never interleaved with beats of another warp
on that port. A warp may have idle cycles between its beats. Which of the two ports carries a warp
is free. Two warps of one key leave in the order of their pages: every beat of the earlier warp is
transferred before the first beat of the later.

While ``warp*_valid`` is high and ``warp*_ready`` is low, every ``warp*`` output holds its value.
``warp*_valid`` is low while ``rst_n`` is low and from the second rising edge after the one that
samples ``mbist_mode`` high.

Back pressure on one warp port holds back only the warps already placed on that port and the later
warps of their partitions. Once the stalled port takes no more beats, the warps of every other
partition leave on the other port.

A page becomes a warp when it is full (32 hits), when it has been open for the flush timeout, when
its bucket is taken for another key (eviction), or on a flush command. A page that fills closes its
bucket, and the key's next hit opens a bucket anew.

* Timeout. With ``FLUSH_TIMEOUT`` = T > 0, a bucket that has been open for T cycles is closed.
  Due buckets close one at a time, in the order in which they opened, and none closes while the
  partition has no room for a closed page. A bucket closes between T and T + 34 + 4n cycles after
  its first hit reached the directory, n being the buckets opened before it that are still open (at
  most ``BUCKETS`` - 1), later by the cycles without room and by up to two cycles for each hit that
  it takes while due. A hit that reaches the directory before its bucket closes joins the page.
  T = 0 turns the timeout off.
* Eviction. A partition holds ``BUCKETS`` open buckets (12). A hit whose key has no open bucket,
  arriving when every bucket is open, closes the bucket that was opened longest ago and opens it for
  the new key.
* Flush. A write of 1 to bit 0 of ``FLUSH`` closes every open bucket in every partition, after
  every hit taken before ``reg_req`` rose for the write has reached its bucket. Such hits therefore
  leave, in full or short pages, without waiting for the timeout. A hit taken between ``reg_req``
  rising and ``reg_ack`` rising may fall on either side of the flush. Hits taken later go into new
  pages.

Latency
~~~~~~~

Without contention, the first beat of a warp is valid at a warp port at most 32 cycles after the
cycle in which the page's 32nd hit was taken at a hit port. This is 24 cycles from the page going
full in its partition plus 8 cycles from the hit port to the partition's directory. Without
contention means that the warp ports are ready, that no other traffic is in the unit, and that the
page's hits reach their partition at no more than two a cycle, the directory's rate, so that none
waits in the ingress FIFO before the page goes full. The testbench prints the figure as
``FIGURE page_latency_cycles``.

Throughput
~~~~~~~~~~

With all four hit ports offering a hit every cycle and both warp ports ready, the unit takes four
hits per cycle while the keys spread evenly over at least four partitions, with at most ``BUCKETS``
keys in use in each, and delivers them at the same rate. The testbench measures this over one window
of 8192 cycles, taken after 4096 cycles of warm-up, during which the ports offer traffic
continuously. It counts hits taken at the hit ports and valid entries transferred at the warp ports
in the same window, and prints the lower of the two rates, rounded to two decimals, as ``FIGURE
hits_per_cycle``. The key streams of the throughput runs are periodic with 8192 a multiple of their
period, so that the partially filled pages at the two ends of the window are alike and the
granularity of warps does not move the figure.

A single partition takes at most two hits per cycle, the directory's rate, and slightly less
because a hit that opens a page holds back a hit of another key behind it. With two hit ports each
offering a hit of its own key in every cycle, both keys in one partition and the key of the second
port started 16 hits ahead, the two ports take at least 1.86 hits per cycle together, counted over
512 cycles after 64 cycles of warm-up.

Register port
~~~~~~~~~~~~~

The register port is a four-phase handshake in the ``reg_clk`` domain:

#. The master drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and holds
   all four until ``reg_ack`` is high.
#. The unit performs the access in the core and raises ``reg_ack``. For a read, ``reg_rdata`` is
   valid while ``reg_ack`` is high.
#. The master lowers ``reg_req``.
#. The unit lowers ``reg_ack``. The master raises ``reg_req`` again only after ``reg_ack`` is low.

With the core out of reset, ``reg_ack`` is high at most 6 rising edges of ``reg_clk`` after the edge
that first samples ``reg_req`` high, and low at most 6 after the edge that first samples it low.
Accesses are performed one at a time, in order.

The access is given for each revision, ``base`` for the base revision and ``clear`` for the
counter-clear revision. WC means that a read returns the value and a write of any data clears it.

=======  ==============  ====  =====  =======  ============================================
address  name            base  clear  reset    contents
=======  ==============  ====  =====  =======  ============================================
0x0      HASH_SEED       RW    RW     0        bits 15:0, seed of the partition hash
0x1      FLUSH_TIMEOUT   RW    RW     1024     bits 15:0, bucket timeout in core cycles; 0 is off
0x2      FLUSH           RW    RW     0        write bit 0 = 1 to flush; read bit 0 is 1 while the
                                               flush is being issued
0x3      STATUS          RO    RO     0        bit 0: every partition out of reset; bits 15:8: each
                                               partition's reset done; bit 16: ``mbist_done``;
                                               bit 17: ``mbist_fail``
0x4      HIT_COUNT       RO    WC     0        hits taken at the hit ports, wraps at 2^32
0x5      WARP_COUNT      RO    WC     0        warps sent (last beats transferred), wraps at 2^32
=======  ==============  ====  =====  =======  ============================================

Bits that a register does not name read 0. Writes to read-only registers, and reads and writes of
addresses 0x6 to 0xF, are acknowledged and have no effect (reads return 0). In the counter-clear
revision this still holds for ``STATUS`` and for addresses 0x6 to 0xF.

Writes in mid-traffic:

* ``HASH_SEED``. A hit is steered by the seed in force when it leaves its hit port's input buffer.
  Hits of one key taken around the write may go to two partitions, so the order of their warps is
  then free. No hit is lost or duplicated.
* ``FLUSH_TIMEOUT``. The new value applies to every open bucket from the write on.
* ``FLUSH`` while pages are being sorted or merged. Pages already closed continue unchanged; the
  flush closes only buckets that are open.
* ``HIT_COUNT`` and ``WARP_COUNT``, counter-clear revision only. The write clears the counter as
  given under Counter clear.

Counter clear
~~~~~~~~~~~~~

In the counter-clear revision a write to ``HIT_COUNT`` or ``WARP_COUNT`` clears that counter,
whatever the write data. If the core performs the write in ``clk`` cycle c, the counter reads 0 in
cycle c + 1 and counts again from 0 with the events of cycle c + 1. Accesses are performed one at a
time and in order, so a read and a clear of one counter never fall in the same cycle.

=================================  ===========================================================
case                               outcome
=================================  ===========================================================
hits or warps of cycle c           not counted
read performed before the clear    the count before the clear
read performed in cycle r > c      the events of cycles c + 1 to r - 1
read data of the clearing write    the value just before the clear, on ``reg_rdata`` while
                                   ``reg_ack`` is high
``rst_n`` low                      both counters cleared, as in the base revision
``reg_rst_n`` low alone            both counters keep their values
=================================  ===========================================================

The core samples the read data of an access in the cycle in which it performs the access, writes
included, and this gives the read data of a clearing write above. That read data is defined for the
counter-clear revision only. A clearing write that overlaps either reset may or may not be applied,
as for any write (see Resets).

Resets
------

=========  ===========================  ====================================================
reset      minimum length               what it clears
=========  ===========================  ====================================================
rst_n      16 ``clk`` cycles            every core flip-flop: buckets, pages, FIFOs, warp
                                        ports, registers and counters, the core side of the
                                        register crossing
reg_rst_n  4 ``reg_clk`` cycles         the ``reg_clk`` side of the register port
=========  ===========================  ====================================================

Both resets assert asynchronously and are released through a two-stage synchronizer in their own
domain. The clock of the domain must run while the reset is low for the minimum length.

Core reset alone (``rst_n`` low, ``reg_rst_n`` high):

* Hits and pages inside the unit are dropped. A warp in the middle of its beats is cut off and
  its remaining beats are never sent.
* ``hit*_ready`` and ``warp*_valid`` are low from the first edge of ``clk`` after ``rst_n`` falls.
  ``hit*_ready`` stays low after ``rst_n`` rises until every partition reports reset done, and
  rises at the tenth rising edge of ``clk`` after ``rst_n`` rises.
* Registers return to their reset values.
* A register transfer that overlaps the core reset always completes with one ``reg_ack``. When
  the core performed it just before the reset, ``reg_ack`` may rise while ``rst_n`` is still low;
  otherwise the transfer is performed after the core leaves reset, and may then be performed a
  second time. Its read data is undefined, and its write may or may not be applied. A transfer
  started while the core is in reset waits and is performed after it as any other transfer, its
  write applied and its read data valid.

Register-port reset alone (``reg_rst_n`` low, ``rst_n`` high):

* ``reg_ack`` is low, and no transfer is taken.
* A transfer in progress is abandoned; its write may or may not be applied. The core and its
  traffic are not disturbed, and the registers keep their values.
* After ``reg_rst_n`` rises, the first transfer is taken as usual.

Both together: the unit starts as from power-up once both have been low for their minimum lengths.

Memory BIST
-----------

With ``mbist_mode`` high, a cycle with ``mbist_start`` high starts a BIST run in every partition; a
start while a run is in progress is ignored. Both pins are judged at the same edge, so a start in
the cycle in which ``mbist_mode`` rises runs, and one in the cycle in which it falls is ignored.
``mbist_done`` falls in the cycle after the start and rises when every partition has finished.
``mbist_fail`` is valid while ``mbist_done`` is high, and is 1 when any SRAM gave a wrong read. A
run takes 2,600 cycles at most. ``mbist_done`` and ``mbist_fail`` are 0 from ``rst_n`` until a run
ends. A start before the tenth rising edge of ``clk`` after ``rst_n`` rises may be ignored.

In the base and counter-clear revisions the top judges the start against ``mbist_mode`` of the
cycle before. There a start in the cycle in which ``mbist_mode`` falls leaves ``mbist_done`` low,
and every later start ignored, until ``rst_n``; a start in the cycle in which it rises is ignored.

Each partition runs March C- (``⇕(w0) ⇑(r0,w1) ⇑(r1,w0) ⇓(r0,w1) ⇓(r1,w0) ⇕(r0)``, with all-zero and
all-one words) on each of its four SRAMs, all at once, one operation per SRAM per cycle. The two
staging SRAMs are four times smaller and repeat the algorithm until the bucket SRAMs finish, so that
every SRAM is accessed in every cycle of the run. With ``test_mode`` also high, every clock gate is
open; that pair of settings is the power-virus workload.

The SRAM contents are lost in BIST. ``rst_n`` must be pulsed after ``mbist_mode`` falls and before
traffic starts. While ``mbist_mode`` is high the hit ports are not ready and the warp ports are idle,
from the edges given under Hit ports and Warp ports.

Test
----

In the ``func`` mode ``scan_en``, ``test_mode`` and ``mbist_mode`` are 0. In the ``scan_shift``
mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz; ``scan_in[i]`` shifts into
chain ``i`` and ``scan_out[i]`` is its end. In the ``mbist`` mode ``mbist_mode`` is 1. With
``test_mode`` high, both reset synchronizers pass their reset input straight through, and every
clock gate is open.

In the RTL the scan ports are declared and the chains are not yet stitched: ``scan_out`` is 0.

Partition ports
---------------

``hsr_partition`` is hardened and placed eight times. Every input is registered at the partition's
edge and every output comes from a flip-flop, so the top owns all wires between them. The exceptions
are ``test_mode``, which reaches the clock gates directly, ``scan_en``, which reaches the scan
flip-flops directly, and ``rst_n``, which goes to the partition's reset stage. All ports are in the
``clk`` domain.

======================  =====  ======  ===================================================
port                    dir    width   use
======================  =====  ======  ===================================================
clk                     in     1       core clock
rst_n                   in     1       synchronous reset, active low, from the top's tree
reset_done              out    1       high once the partition has left reset
ingress0..3_valid       in     1       hit on lane 0..3 for this partition
ingress0..3_data        in     48      hit record
ingress_credit          out    2       ingress FIFO entries freed this cycle (0 to 2)
egress_avail            out    1       one more beat will be ready for a pull
egress_avail_last       out    1       that beat is the last of its warp
egress_pull             in     1       send the next beat
egress_pull_port        in     1       warp port that the pulled beat is for
egress_beat_valid       out    1       beat on the outputs below
egress_beat_port        out    1       warp port of the beat
egress_beat_data        out    128     four entries
egress_beat_key         out    16      key of the warp
egress_beat_mask        out    4       valid entries
egress_beat_last        out    1       last beat of the warp
config_timeout          in     16      flush timeout in cycles, 0 is off
config_flush            in     1       close every open bucket, in order with the lanes
mbist_mode              in     1       BIST owns the SRAMs
mbist_start             in     1       start a BIST run
mbist_done              out    1       BIST run finished
mbist_fail              out    1       BIST found a mismatch
scan_en                 in     1       scan shift enable
test_mode               in     1       test mode
scan_in                 in     4       scan chain inputs
scan_out                out    4       scan chain outputs
======================  =====  ======  ===================================================

Ingress and credits
~~~~~~~~~~~~~~~~~~~

In a cycle the partition may receive hits on any of the four lanes, in any combination. Hits of
one cycle are taken in lane order (lane 0 first). The partition's ingress FIFO holds 32 hits. The
top keeps a credit count per partition, 32 after reset, takes one credit for each hit it sends and
adds back the value of ``ingress_credit``. The top never sends more hits than it holds credits for.
The top sends no hit until ``reset_done`` is high.

``config_flush`` travels with the lanes: it applies after every hit that reached the partition in
an earlier cycle and before every hit of the same or a later cycle. The top sends no hit in the
cycle of a flush.

Egress
~~~~~~

The partition announces each beat of its warps with a one-cycle ``egress_avail``, in order, with
``egress_avail_last`` high for a warp's last beat. It may announce a beat before the beat is in
its egress buffer, as long as the beat will be there when a pull for it arrives: a pull is seen at
the partition's ports no earlier than 5 cycles after the announce was seen at them.

The top pulls announced beats, at most one per cycle, in order. A pull seen at the ports in cycle
t gives the beat on the ``egress_beat_*`` outputs in cycle t + 2 exactly, with
``egress_beat_port`` equal to the pull's ``egress_pull_port``. The top pulls every beat of one warp
for the same port, and never pulls more beats than were announced.

Reset done
~~~~~~~~~~

``rst_n`` must be low for at least 16 cycles. ``reset_done`` is low while ``rst_n`` is low and rises
within 8 cycles after ``rst_n`` rises.

BIST
~~~~

``mbist_start``, ``mbist_done`` and ``mbist_fail`` behave as at the top, for the partition's own
four SRAMs. ``mbist_done`` falls at the second rising edge after the one that samples
``mbist_start`` high and stays low until the run ends.
