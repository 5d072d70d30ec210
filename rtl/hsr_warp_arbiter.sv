// Warp port ownership and beat pulls from the partitions.
module hsr_warp_arbiter
  import hsr_pkg::*;
#(
  parameter int PLACE_WIDTH = 4
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  enable,       // low in BIST
  input  logic [PARTITIONS-1:0]                 avail,        // announces, one stage from the partition pins
  input  logic [PARTITIONS-1:0]                 avail_last,
  input  logic [WARP_PORTS-1:0]                 room,
  input  logic [WARP_PORTS-1:0][PLACE_WIDTH-1:0] places,      // places taken in each port buffer before this cycle's pull
  input  logic [WARP_PORTS-1:0]                 transfer,     // a beat left the port last cycle
  output logic [PARTITIONS-1:0]                 pull,
  output logic [PARTITIONS-1:0]                 pull_port,
  output logic [WARP_PORTS-1:0]                 pull_issued   // one per port, same cycle as pull
);

  localparam int ANNOUNCED = 16;   // beats of a partition's egress buffer
  localparam int SLOT_WIDTH = $clog2(ANNOUNCED);
  localparam int TALLY_WIDTH = SLOT_WIDTH + 1;
  localparam int INDEX_WIDTH = $clog2(PARTITIONS);

  // ANNOUNCED BEATS PER PARTITION
  // These registers are the second spine stage of the announces, so a beat announced at the
  // partition pins in cycle a can be pulled by the decision in cycle a + 2.
  logic [PARTITIONS-1:0][ANNOUNCED-1:0]   last_flag_q;
  logic [PARTITIONS-1:0][SLOT_WIDTH-1:0]  write_slot_q;
  logic [PARTITIONS-1:0][SLOT_WIDTH-1:0]  read_slot_q;
  logic [PARTITIONS-1:0][TALLY_WIDTH-1:0] beat_count_q;   // announced, not pulled before last cycle
  logic [PARTITIONS-1:0][TALLY_WIDTH-1:0] last_count_q;   // of those, last beats
  logic [PARTITIONS-1:0]                  has_beat_q;
  logic [PARTITIONS-1:0]                  has_finished_q; // the head warp's last beat is announced
  logic [PARTITIONS-1:0]                  head_last_q;

  // WARP ORDER PER PARTITION
  logic [PARTITIONS-1:0]                  last_pulled_q;  // the partition's last beat of a warp was pulled last cycle
  logic [PARTITIONS-1:0]                  last_port_q;    // port of the partition's latest warp
  logic [PARTITIONS-1:0][PLACE_WIDTH-1:0] drain_q;        // beats to leave that port before that warp is out

  // PORTS
  logic [WARP_PORTS-1:0]                  busy_q;
  logic [WARP_PORTS-1:0][INDEX_WIDTH-1:0] owner_q;
  logic [WARP_PORTS-1:0][PARTITIONS-1:0]  owned_q;        // owner_q decoded, zero when idle
  logic [WARP_PORTS-1:0]                  unfinished_q;   // streaming a warp whose last beat is not announced
  logic [PARTITIONS-1:0]                  above_q;        // round-robin start and the indices above it

  // CANDIDATES
  // A port on an unfinished warp runs at the merge rate. At most one port may do so, to keep
  // the other free for finished warps.
  logic [PARTITIONS-1:0] owned;
  logic [PARTITIONS-1:0] finished_candidates;
  logic [PARTITIONS-1:0] unfinished_candidates;
  logic [WARP_PORTS-1:0] selecting;

  assign owned = owned_q[0] | owned_q[1];

  assign finished_candidates = has_finished_q & ~owned;
  assign unfinished_candidates = (unfinished_q != '0) ? '0 : (has_beat_q & ~has_finished_q & ~owned);
  assign selecting = {WARP_PORTS{enable}} & ~busy_q & room;

  // Two warps of one key come from one partition. A partition's next warp may use the other
  // port only once its previous warp has left, so that back pressure cannot reorder them.
  logic [WARP_PORTS-1:0][PARTITIONS-1:0] allowed_q;

  // Round robin over a fixed-priority search: upwards from the start for port 0 and downwards
  // from below the start for port 1, each wrapping around. Above marks the indices from the
  // start on, so that no rotation is needed.
  function automatic logic [INDEX_WIDTH:0] lowest(input logic [PARTITIONS-1:0] mask);
    lowest = '0;
    for (int index = PARTITIONS - 1; index >= 0; index--) begin
      if (mask[index]) begin
        lowest = {1'b1, INDEX_WIDTH'(index)};
      end
    end
  endfunction

  function automatic logic [INDEX_WIDTH:0] highest(input logic [PARTITIONS-1:0] mask);
    highest = '0;
    for (int index = 0; index < PARTITIONS; index++) begin
      if (mask[index]) begin
        highest = {1'b1, INDEX_WIDTH'(index)};
      end
    end
  endfunction

  function automatic logic [INDEX_WIDTH:0] search_up(input logic [PARTITIONS-1:0] mask,
                                                      input logic [PARTITIONS-1:0] above);
    search_up = ((mask & above) != '0) ? lowest(mask & above) : lowest(mask);
  endfunction

  function automatic logic [INDEX_WIDTH:0] search_down(input logic [PARTITIONS-1:0] mask,
                                                        input logic [PARTITIONS-1:0] above);
    search_down = ((mask & ~above) != '0) ? highest(mask & ~above) : highest(mask);
  endfunction

  // PICKS
  // Finished warps go first, and among them those of partitions that only this port may take,
  // so that neither port gathers every partition. Both picks are made at once. When they
  // meet, port 0 keeps the partition and port 1 falls back to an unfinished warp, which it may
  // take only if port 0 takes a finished one.
  logic [WARP_PORTS-1:0][PARTITIONS-1:0] exclusive;
  logic [INDEX_WIDTH:0] own_pick_0;
  logic [INDEX_WIDTH:0] shared_pick_0;
  logic [INDEX_WIDTH:0] own_pick_1;
  logic [INDEX_WIDTH:0] shared_pick_1;
  logic [INDEX_WIDTH:0] finished_pick_0;
  logic [INDEX_WIDTH:0] unfinished_pick_0;
  logic [INDEX_WIDTH:0] finished_pick_1;
  logic [INDEX_WIDTH:0] unfinished_pick_1;
  logic [INDEX_WIDTH:0] pick_0;   // {valid, partition}
  logic [INDEX_WIDTH:0] pick_1;
  logic                 finished_met;
  logic                 unfinished_met;

  assign exclusive[0] = allowed_q[0] & ~allowed_q[1];
  assign exclusive[1] = allowed_q[1] & ~allowed_q[0];

  assign own_pick_0 = search_up(finished_candidates & exclusive[0], above_q);
  assign shared_pick_0 = search_up(finished_candidates & allowed_q[0], above_q);
  assign own_pick_1 = search_down(finished_candidates & exclusive[1], above_q);
  assign shared_pick_1 = search_down(finished_candidates & allowed_q[1], above_q);
  assign finished_pick_0 = own_pick_0[INDEX_WIDTH] ? own_pick_0 : shared_pick_0;
  assign finished_pick_1 = own_pick_1[INDEX_WIDTH] ? own_pick_1 : shared_pick_1;
  assign unfinished_pick_0 = search_up(unfinished_candidates & allowed_q[0], above_q);
  assign unfinished_pick_1 = search_down(unfinished_candidates & allowed_q[1], above_q);

  assign pick_0 = !selecting[0] ? '0 : (finished_pick_0[INDEX_WIDTH] ? finished_pick_0 : unfinished_pick_0);
  assign finished_met = selecting[0] && finished_pick_0[INDEX_WIDTH] && (finished_pick_1 == finished_pick_0);
  assign unfinished_met = selecting[0] && !finished_pick_0[INDEX_WIDTH] && unfinished_pick_0[INDEX_WIDTH];

  always_comb begin
    pick_1 = '0;
    if (selecting[1]) begin
      if (finished_pick_1[INDEX_WIDTH] && !finished_met) begin
        pick_1 = finished_pick_1;
      end else if (!unfinished_met) begin
        pick_1 = unfinished_pick_1;
      end
    end
  end

  // PULLS
  logic [WARP_PORTS-1:0][INDEX_WIDTH:0]   pick;
  logic [WARP_PORTS-1:0]                  port_pull;
  logic [WARP_PORTS-1:0][INDEX_WIDTH-1:0] source;
  logic [WARP_PORTS-1:0]                  pull_last;
  logic [PARTITIONS-1:0]                  pulled;
  logic [PARTITIONS-1:0]                  pulled_port;

  assign pick = {pick_1, pick_0};

  for (genvar port = 0; port < WARP_PORTS; port++) begin : gen_pull
    assign source[port] = busy_q[port] ? owner_q[port] : pick[port][INDEX_WIDTH-1:0];
    assign port_pull[port] = busy_q[port] ? (enable && room[port] && has_beat_q[owner_q[port]]) : pick[port][INDEX_WIDTH];
    assign pull_last[port] = head_last_q[source[port]];
  end

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : gen_pulled
    assign pulled[partition] = (port_pull[0] && (source[0] == INDEX_WIDTH'(partition)))
                               || (port_pull[1] && (source[1] == INDEX_WIDTH'(partition)));
    assign pulled_port[partition] = port_pull[1] && (source[1] == INDEX_WIDTH'(partition));
  end

  // ANNOUNCE STATE UPDATE
  // The pull arrives late in the cycle. The counts and the read slot therefore take the pull
  // one cycle later, from the pull register, and only the three flags use it at once.
  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : gen_update
    logic                   arriving_last;
    logic                   pulled_last;
    logic [TALLY_WIDTH-1:0] beats;         // counts up to date with last cycle's pull
    logic [TALLY_WIDTH-1:0] lasts;
    logic [SLOT_WIDTH-1:0]  read_slot;
    logic [SLOT_WIDTH-1:0]  next_slot;
    logic                   head_flag;
    logic                   next_flag;

    assign arriving_last = avail[partition] && avail_last[partition];
    assign pulled_last = pulled[partition] && head_last_q[partition];
    assign beats = beat_count_q[partition] - TALLY_WIDTH'(pull[partition]);
    assign lasts = last_count_q[partition] - TALLY_WIDTH'(last_pulled_q[partition]);
    assign read_slot = read_slot_q[partition] + SLOT_WIDTH'(pull[partition]);
    assign next_slot = read_slot + 1'b1;
    assign head_flag = (beats == '0) ? avail_last[partition] : head_last_q[partition];
    assign next_flag = (beats == TALLY_WIDTH'(1)) ? avail_last[partition] : last_flag_q[partition][next_slot];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_flag_q[partition] <= '0;
        write_slot_q[partition] <= '0;
        read_slot_q[partition] <= '0;
        beat_count_q[partition] <= '0;
        last_count_q[partition] <= '0;
        has_beat_q[partition] <= 1'b0;
        has_finished_q[partition] <= 1'b0;
        head_last_q[partition] <= 1'b0;
      end else begin
        if (avail[partition]) begin
          last_flag_q[partition][write_slot_q[partition]] <= avail_last[partition];
          write_slot_q[partition] <= write_slot_q[partition] + 1'b1;
        end
        read_slot_q[partition] <= read_slot;
        beat_count_q[partition] <= beats + TALLY_WIDTH'(avail[partition]);
        last_count_q[partition] <= lasts + TALLY_WIDTH'(arriving_last);
        has_beat_q[partition] <= avail[partition] || (beats > TALLY_WIDTH'(1))
                                 || ((beats == TALLY_WIDTH'(1)) && !pulled[partition]);
        has_finished_q[partition] <= arriving_last || (lasts > TALLY_WIDTH'(1))
                                     || ((lasts == TALLY_WIDTH'(1)) && !pulled_last);
        head_last_q[partition] <= pulled[partition] ? next_flag : head_flag;
      end
    end
  end

  // PORT AND ORDER STATE UPDATE
  // A port that stays busy did not pull a last beat, so its partition's finished flag for the
  // next cycle does not depend on the pull.
  logic [PARTITIONS-1:0] finished_next;

  assign finished_next = has_finished_q | (avail & avail_last);

  // The places reported in the cycle after a last pull include the pulled beat.
  logic [PARTITIONS-1:0]                  last_port_next;
  logic [PARTITIONS-1:0][PLACE_WIDTH-1:0] drain_next;

  always_comb begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      last_port_next[partition] = last_port_q[partition];
      drain_next[partition] = drain_q[partition];
      if (last_pulled_q[partition]) begin
        last_port_next[partition] = pull_port[partition];
        drain_next[partition] = places[pull_port[partition]];
      end else if ((drain_q[partition] != '0) && transfer[last_port_q[partition]]) begin
        drain_next[partition] = drain_q[partition] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_pulled_q <= '0;
      allowed_q <= '1;
      last_port_q <= '0;
      drain_q <= '0;
      busy_q <= '0;
      owner_q <= '0;
      owned_q <= '0;
      unfinished_q <= '0;
      above_q <= '1;
      pull <= '0;
      pull_port <= '0;
      pull_issued <= '0;
    end else begin
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        last_pulled_q[partition] <= pulled[partition] && head_last_q[partition];
        last_port_q[partition] <= last_port_next[partition];
        drain_q[partition] <= drain_next[partition];
        for (int port = 0; port < WARP_PORTS; port++) begin
          allowed_q[port][partition] <= (pulled[partition] && head_last_q[partition])
                                        ? (pulled_port[partition] == 1'(port))
                                        : ((last_port_next[partition] == 1'(port)) || (drain_next[partition] == '0));
        end
      end

      for (int port = 0; port < WARP_PORTS; port++) begin
        if (busy_q[port]) begin
          busy_q[port] <= !(port_pull[port] && pull_last[port]);
          unfinished_q[port] <= !(port_pull[port] && pull_last[port]) && !finished_next[owner_q[port]];
          if (port_pull[port] && pull_last[port]) begin
            owned_q[port] <= '0;
          end
        end else begin
          busy_q[port] <= port_pull[port] && !pull_last[port];
          unfinished_q[port] <= port_pull[port] && !pull_last[port] && !finished_next[source[port]];
          owner_q[port] <= source[port];
          for (int partition = 0; partition < PARTITIONS; partition++) begin
            owned_q[port][partition] <= port_pull[port] && !pull_last[port] && (source[port] == INDEX_WIDTH'(partition));
          end
        end
      end

      if (pick_0[INDEX_WIDTH]) begin
        for (int partition = 0; partition < PARTITIONS; partition++) begin
          above_q[partition] <= (partition > int'(pick_0[INDEX_WIDTH-1:0]));
        end
      end else if (pick_1[INDEX_WIDTH]) begin
        for (int partition = 0; partition < PARTITIONS; partition++) begin
          above_q[partition] <= (partition >= int'(pick_1[INDEX_WIDTH-1:0]));
        end
      end

      pull <= pulled;
      pull_port <= pulled_port;
      pull_issued <= port_pull;
    end
  end

  // CHECKS
  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : gen_check
    announced_fit : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(avail[partition] && (gen_update[partition].beats == TALLY_WIDTH'(ANNOUNCED))));
    pull_announced : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pulled[partition] |-> has_beat_q[partition]);
    count_flags : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      (has_beat_q[partition] == (gen_update[partition].beats != '0))
      && (has_finished_q[partition] == (gen_update[partition].lasts != '0)));
  end

  one_port_per_partition : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(port_pull[0] && port_pull[1] && (source[0] == source[1])));

endmodule
