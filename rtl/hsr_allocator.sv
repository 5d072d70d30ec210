// Credit-checked grant of the head hits to the partitions.
module hsr_allocator
  import hsr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,
  input  logic [KEY_WIDTH-1:0]                  hash_seed,
  input  logic [HIT_PORTS-1:0]                  head_valid,
  input  logic [HIT_PORTS-1:0][HIT_WIDTH-1:0]   head_data,
  input  logic [HIT_PORTS-1:0][2:0]             head_key_hash,
  output logic [HIT_PORTS-1:0]                  head_pop,
  input  logic [PARTITIONS-1:0][1:0]            credit_return,
  output logic [HIT_PORTS-1:0]                  lane_valid,
  output logic [HIT_PORTS-1:0][2:0]             lane_partition,
  output logic [HIT_PORTS-1:0][HIT_WIDTH-1:0]   lane_data
);

  localparam int CREDIT_WIDTH = $clog2(INGRESS_DEPTH + 1);

  logic [2:0]                                   seed_hash_q;
  logic [PARTITIONS-1:0][CREDIT_WIDTH-1:0]      credit_q;
  logic [PARTITIONS-1:0][2*HIT_PORTS:1]         at_least_q;     // credit_q reaches each count
  logic [1:0]                                   first_port_q;   // port with the highest priority
  logic [HIT_PORTS-1:0]                         denied_q;

  logic [HIT_PORTS-1:0][2:0]                    target;
  logic [PARTITIONS-1:0][2:0]                   in_flight;
  logic [PARTITIONS-1:0][CREDIT_WIDTH-1:0]      credit_next;
  logic [PARTITIONS-1:0][HIT_PORTS:1]           enough;
  logic [PARTITIONS-1:0][HIT_PORTS-1:0]         lane_match;
  logic [PARTITIONS-1:0][HIT_PORTS:0]           sent;           // hits in the lane register, one-hot count
  logic [HIT_PORTS-1:0]                         grant;

  // TARGET PARTITION
  for (genvar port = 0; port < HIT_PORTS; port++) begin : gen_target
    assign target[port] = head_key_hash[port] ^ seed_hash_q;
  end

  // CREDITS
  // The counters lag by one cycle: the grants held in the lane register are taken off here
  // instead of in the grant cycle. The check only selects a registered threshold by the
  // one-hot count of those grants, built without an adder to keep it short.
  function automatic logic [HIT_PORTS:0] count_one_hot(input logic [HIT_PORTS-1:0] bits);
    logic [1:0] low;
    logic [1:0] high;
    low = {bits[0] && bits[1], bits[0] ^ bits[1]};
    high = {bits[2] && bits[3], bits[2] ^ bits[3]};
    count_one_hot[0] = !(|bits);
    count_one_hot[1] = (low == 2'b01 && high == 2'b00) || (low == 2'b00 && high == 2'b01);
    count_one_hot[2] = (low == 2'b10 && high == 2'b00) || (low == 2'b00 && high == 2'b10) || (low == 2'b01 && high == 2'b01);
    count_one_hot[3] = (low == 2'b10 && high == 2'b01) || (low == 2'b01 && high == 2'b10);
    count_one_hot[4] = &bits;
  endfunction

  always_comb begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      in_flight[partition] = '0;
      for (int port = 0; port < HIT_PORTS; port++) begin
        lane_match[partition][port] = lane_valid[port] && (lane_partition[port] == 3'(partition));
        in_flight[partition] = in_flight[partition] + 3'(lane_match[partition][port]);
      end
      sent[partition] = count_one_hot(lane_match[partition]);
      credit_next[partition] = credit_q[partition] - CREDIT_WIDTH'(in_flight[partition])
                               + CREDIT_WIDTH'(credit_return[partition]);
      for (int count = 1; count <= HIT_PORTS; count++) begin
        enough[partition][count] = 1'b0;
        for (int hits = 0; hits <= HIT_PORTS; hits++) begin
          enough[partition][count] = enough[partition][count] || (sent[partition][hits] && at_least_q[partition][count + hits]);
        end
      end
    end
  end

  // GRANT
  // A head hit is granted when its partition still has a credit after the hits for the same
  // partition from ports of higher priority in this cycle.
  logic [HIT_PORTS-1:0][1:0] rank;
  logic [HIT_PORTS-1:0][2:0] ahead;

  always_comb begin
    for (int port = 0; port < HIT_PORTS; port++) begin
      rank[port] = 2'(port) - first_port_q;
    end
    for (int port = 0; port < HIT_PORTS; port++) begin
      ahead[port] = '0;
      for (int other = 0; other < HIT_PORTS; other++) begin
        if ((other != port) && (rank[other] < rank[port]) && head_valid[other] && (target[other] == target[port])) begin
          ahead[port] = ahead[port] + 3'd1;
        end
      end
      grant[port] = head_valid[port] && enough[target[port]][ahead[port] + 3'd1];
    end
  end

  assign head_pop = grant;


  // LANE REGISTER
  for (genvar port = 0; port < HIT_PORTS; port++) begin : gen_lane
    hsr_gated_register #(.WIDTH(3 + HIT_WIDTH)) u_lane (
      .clk      (clk),
      .rst_n    (rst_n),
      .test_mode(test_mode),
      .load     (grant[port]),
      .d        ({target[port], head_data[port]}),
      .q        ({lane_partition[port], lane_data[port]})
    );
  end

  // ROUND ROBIN
  // Priority moves to the first port that was refused, one cycle late.
  function automatic logic [1:0] first_denied(input logic [HIT_PORTS-1:0] denied, input logic [1:0] start);
    first_denied = start;
    for (int step = HIT_PORTS - 1; step >= 0; step--) begin
      if (denied[2'(start + 2'(step))]) begin
        first_denied = 2'(start + 2'(step));
      end
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_hash_q <= '0;
      first_port_q <= '0;
      denied_q <= '0;
      lane_valid <= '0;
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        credit_q[partition] <= CREDIT_WIDTH'(INGRESS_DEPTH);
        at_least_q[partition] <= '1;
      end
    end else begin
      seed_hash_q <= partition_of(16'h0000, hash_seed);
      first_port_q <= first_denied(denied_q, first_port_q);
      denied_q <= head_valid & ~grant;
      lane_valid <= grant;
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        credit_q[partition] <= credit_next[partition];
        for (int count = 1; count <= 2 * HIT_PORTS; count++) begin
          at_least_q[partition][count] <= (credit_next[partition] >= CREDIT_WIDTH'(count));
        end
      end
    end
  end

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : gen_check
    credit_not_negative : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credit_q[partition] >= CREDIT_WIDTH'(in_flight[partition]));
    sent_matches_lanes : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) sent[partition][in_flight[partition]]);
    credit_not_above_depth : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credit_q[partition] <= CREDIT_WIDTH'(INGRESS_DEPTH));
  end

endmodule
