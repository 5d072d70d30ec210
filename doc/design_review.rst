Design review
=============

The plan was reviewed before design work by readers who had no part in it and got only the
requirements and the plan. Each finding below is a failing case that they worked through, with the
fix that the plan took and the test or run that covers it. Findings R1 to R11 came from the first
review, S1 to S6 from a second reading of the plan, and E1 from the change of the egress protocol
during the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Two ingress lanes per partition: with keys over four partitions, three or four port heads
       name one partition in about 20% of cycles, a refused head is a lost slot, and the unit takes
       3.78 hits a cycle.
     - serious
     - Four ingress lanes per partition; the allocator grants all four while credits last; the
       ingress FIFO takes four writes and gives two reads a cycle, 32 entries.
     - testbench runs ``workload`` and ``four_partitions``, ``FIGURE hits_per_cycle`` of at least
       4.0
   * - R2
     - The egress grant round trip was left out of the latency: a request raised at the first beat
       gets its grant at cycle 24, and one warp per port at a time gives 3.1 hits a cycle.
     - serious
     - The partition announces beats ahead of time and the top pulls them; the pull latency is
       hidden behind the sort and merge, and a port takes its next warp in the cycle after the last
       beat (see E1). Runs 0 and 2 and runs 1 and 3 go to different staging SRAMs.
     - testbench runs ``latency`` (``FIGURE page_latency_cycles``, at most 32 at the ports) and the
       throughput runs
   * - R3
     - Partition scan pins on the outer edge are under the die edge and the partition's
       obstruction, so 64 chain ends cannot be reached.
     - serious
     - Every partition pin, scan included, on the spine-facing edge; chains reach their top ports
       through the channels.
     - floorplan check (pin sides); scan shift simulation through every chain
   * - R4
     - Hit ports take a hit in the first cycle after ``rst_n`` rises while the far partitions are
       still in reset.
     - serious
     - Each partition returns ``reset_done``; every ``hit*_ready`` stays low until all eight are
       set.
     - testbench run ``resets`` (a hit offered in every cycle after the reset ends)
   * - R5
     - One source point a bump gives about 2.1% drop from the SRAMs and clock pins alone at the top,
       over the top's 1.8% share (estimate).
     - serious
     - Each bump is a 16 um pad with the M9 strap points under it as sources; the M8 and M9 widths
       and pitch come from a power estimate.
     - sign-off IR at both levels on the sustained workload
   * - R6
     - M5 and M7 are both vertical, so a spine without horizontal straps leaves its M5 straps and
       rails as an island.
     - serious
     - A few narrow horizontal M6 strap pairs in the spine join M5 to M7.
     - power grid check in the placement run and in sign-off at both levels
   * - R7
     - Two same-cycle lookups of a new key both miss and give the key two buckets; at fill 31 the
       second hit is given slot 32.
     - serious
     - Lane B compares its key with lane A's and takes lane A's outcome.
     - testbench run ``one_key``
   * - R8
     - A page is queued while one of its rows still waits in a write queue, and stale entries leave
       in the warp.
     - serious
     - A page enters the page queue only when its count of written rows shows every row written.
     - testbench run ``one_key`` (rows of many buckets completing together)
   * - R9
     - Counting only the input hides an egress shortfall behind thousands of buffered hits.
     - serious
     - The testbench counts taken and delivered hits over one window and prints the lower rate.
     - testbench throughput runs
   * - R10
     - The spine track budget left out via landings and the router's reserve; the buses filled 87%
       to 98% of the usable tracks.
     - minor
     - The spine grows to 38 um and is sized at 80% use.
     - global route of the top with no overflow on the spine
   * - R11
     - ``BUCKETS`` set on the synthesized count ends about 4,000 cells a partition over the target,
       from hold buffers on the SRAM inputs.
     - minor
     - ``BUCKETS`` is set from the placed count with repair and hold buffers.
     - cell counts at first placement and on the routed databases
   * - S1
     - All buckets open, bucket 5 the oldest with key B. Lane A misses on key A and evicts bucket
       5; lane B matches B in bucket 5 in the same cycle and its hit goes into A's new page, under
       the wrong key. Two misses in one cycle can also pick the same bucket.
     - serious
     - Lane B is held for a cycle when lane A misses and the keys differ, so the result equals two
       lookups in sequence.
     - testbench run ``eviction``
   * - S2
     - The bucket SRAMs were turned R90, which a FinFET process does not allow; turning them back
       later leaves no room in an 84 um partition.
     - serious
     - Only R0, MX, MY and R180. The partition is about 243 x 87 um with the bucket SRAMs upright
       at its ends and the staging SRAMs along the outer edge.
     - floorplan check (macro orientation)
   * - S3
     - Scan chains stitched by location mix ``reg_clk`` and ``clk`` flip-flops without lock-up
       latches; with 100 ps and 400 ps insertion the ``clk`` flip-flop after a ``reg_clk`` one
       takes the new bit.
     - serious
     - The ``reg_clk`` flip-flops form one segment of their chain, with a lock-up latch at each
       change of clock, and the clocks are timed as related in ``scan_shift``.
     - ``scan_shift`` static timing
   * - S4
     - The BIST-based virus leaves every gated register group off, so the clock buffers around the
       sorter, which the requirements name as a hot spot, never appear in the virus IR map.
     - serious
     - Clock gates take their test enable from ``test_mode``; the virus run holds ``test_mode``
       high during BIST, so every gate is open. IR is also checked on the four-partition run.
     - testbench run ``virus``; IR on the virus's activity (runs SPV9, STV10, and SPE9 after the
       ECO) and on the four-partition activity (runs SPF9, STF10), both in ``make signoff``
   * - S5
     - No limit on clock insertion: 250 ps in the top and 150 ps in a partition use up the warp
       ports' output budget after both trees are built.
     - serious
     - Port budgets count from the mean clock arrival at the registers, so insertion is not spent
       from them; the insertion delay is still capped at 300 ps at the slow corner, 180 ps of it in
       a partition. The partition meets its share with clock gates split into sized copies at
       their registers (179.6 ps mean, run SP10). The top's registers see 473.4 ps (run ST12), still
       open: sign-off extracts every wire at the minimum width's resistance, for which the
       specification derives at least 212 ps to the farthest partition pin, and three designed
       trees (T9) and three more (TA1 to TA3, T13) did no better in sign-off's terms.
     - clock tree reports at both levels; sign-off ``clocks`` (runs SP10, ST12); records P10 and
       T12, T13
   * - S6
     - Ten accepted hits wait in an ingress FIFO when the flush command arrives on its own path;
       the partition flushes its open buckets, and the ten hits then open new buckets that wait for
       the timeout.
     - serious
     - A flush covers every hit taken before its request: the top pauses the hit ports, empties
       their buffers and sends the flush in order with the lanes, and the partition applies it
       between the hits of earlier and later cycles.
     - testbench run ``flush`` (warp ports stalled, then a flush)
   * - E1
     - With the plan's request and grant, the arbiter grants a port's next warp before the current
       warp's last beat; when the port stalls, the new owner's beats meet the old owner's on the
       shared half bus.
     - serious
     - The arbiter pulls announced beats one at a time. Every partition sits the same number of
       stages from the centre, so pulls issued in different cycles never meet, and a skid buffer
       per port holds the beats in flight when the port stalls.
     - testbench runs ``backpressure`` and ``workload``

Release 1.2
-----------

The plan for the spare cells and the first metal-only change was reviewed against the
requirements, the plan and the project as built. Its first draft changed the reset value of
``FLUSH_TIMEOUT`` from 1024 to 256 at both levels, which findings M1 and M2 ruled out.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M1
     - The timeout value sits in more registers than the draft named: besides the register block
       and the partition, each of the spine ingress's four columns and each lane select holds a
       ``u_timeout`` copy with the same reset constant, so a patch at the named sites leaves copies
       that disagree after reset.
     - serious
     - The change was replaced by clearable counters, which touch the register block's two
       counters only.
     - sign-off ``equiv`` of ``hsr_top_counter_eco``: the changed netlist against the patched RTL
       resynthesized (run SCE1)
   * - M2
     - A 256-cycle timeout breaks the sustained workload: its 64 keys give each key a hit every 16
       cycles, so a page fills in about 512 cycles, and every bucket would close with 16 to 18
       hits.
     - serious
     - The reset-value change was dropped. A write to ``HIT_COUNT`` or ``WARP_COUNT`` clears the
       counter, which no workload depends on.
     - the patched testbench, every run including ``workload``, on the patched RTL
       (``make counter-eco-bench``) and on the changed netlist (sign-off ``gatesim`` of run SCE1)
   * - M3
     - Spare flops with tied clocks fail the project's own checks, and the stitcher takes them: it
       runs after global placement and takes every scan flop, the constraint check stops on the
       warning of an unclocked register, and the flat timing check fails on a register without a
       clock arrival.
     - serious
     - Spares are inserted after stitching and the constraint checks and before the clock tree,
       and spare flops take ``clk`` from an ungated leaf, so they are timed and need no exception.
       The checks that count flops list them by name.
     - both levels' flows through the clock tree (P11, T14); the scan shift check and the flat
       timing check, which list the spare flops; the floorplan check's spare items
   * - M4
     - A metal-only change cannot add a hold buffer: the frozen base layers allow no added, moved
       or removed cell, fill included, while the power-virus ECO scripts remove and place fill and
       add hold buffers, and rerouting can move neighbouring wires and clock trunks on a top with
       little hold slack at FF.
     - serious
     - The changed nets are routed with every other net held as fixed wiring, fill stays in place,
       and the clusters carry buffers for a hold repair.
     - sign-off ``frozen`` (base layers, pins, outline) and ``slack`` at FF of run SCE1
   * - M5
     - The change's sign-off would test the unpatched sources, because the design file names
       ``rtl/`` and the locked bench.
     - minor
     - The configuration has its own design file, ``designs/hsr_top_counter_eco.json``, which names
       the patched copies.
     - sign-off ``rtl``, ``bench`` and ``gatesim`` of run SCE1
   * - M6
     - The draft placed a flush control in the partition; it is a unit of the top.
     - minor
     - The top's clusters gather beside the flush control with the register block, spine control
       and warp arbiter.
     - floorplan check, spare items of the top (run T14)
