// Two-entry skid buffers behind the four hit ports.
module hsr_hit_ingress
  import hsr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,
  input  logic                                enable,         // ports may be ready next cycle
  input  logic [HIT_PORTS-1:0]                hit_valid,
  output logic [HIT_PORTS-1:0]                hit_ready,
  input  logic [HIT_PORTS-1:0][HIT_WIDTH-1:0] hit_data,
  input  logic [HIT_PORTS-1:0]                head_pop,
  output logic [HIT_PORTS-1:0]                head_valid,
  output logic [HIT_PORTS-1:0][HIT_WIDTH-1:0] head_data,
  output logic [HIT_PORTS-1:0][2:0]           head_key_hash,  // hash of the key with a zero seed
  output logic                                empty,
  output logic [2:0]                          hits_taken
);

  localparam int SLOT_WIDTH = HIT_WIDTH + 3;

  logic [HIT_PORTS-1:0] push;
  logic [HIT_PORTS-1:0] port_empty;

  for (genvar port = 0; port < HIT_PORTS; port++) begin : gen_port
    logic [1:0] count_q;
    logic [1:0] count_next;
    logic       full_unless_pop;
    logic       write_ptr_q;
    logic       read_ptr_q;
    logic [SLOT_WIDTH-1:0] entry_d;
    logic [1:0][SLOT_WIDTH-1:0] entry_q;

    assign push[port] = hit_valid[port] && hit_ready[port];
    // The pop comes late from the allocator, so it only selects between prepared values.
    assign full_unless_pop = (count_q == 2'd2) || ((count_q == 2'd1) && push[port]);
    assign count_next = head_pop[port] ? (count_q - 2'(!push[port])) : (count_q + 2'(push[port]));

    // KEY HASH AT ENTRY
    // The partition hash is linear in key ^ seed, so the key part is taken here and the
    // seed part is added by the allocator when the hit leaves.
    assign entry_d = {partition_of(hit_data[port][KEY_MSB:KEY_LSB], 16'h0000), hit_data[port]};

    for (genvar entry = 0; entry < 2; entry++) begin : gen_entry
      hsr_gated_register #(.WIDTH(SLOT_WIDTH)) u_entry (
        .clk      (clk),
        .rst_n    (rst_n),
        .test_mode(test_mode),
        .load     (push[port] && (write_ptr_q == 1'(entry))),
        .d        (entry_d),
        .q        (entry_q[entry])
      );
    end

    // POINTERS AND READY
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q <= '0;
        write_ptr_q <= 1'b0;
        read_ptr_q <= 1'b0;
        hit_ready[port] <= 1'b0;
      end else begin
        count_q <= count_next;
        write_ptr_q <= write_ptr_q ^ push[port];
        read_ptr_q <= read_ptr_q ^ head_pop[port];
        hit_ready[port] <= enable && (!full_unless_pop || head_pop[port]);
      end
    end

    assign head_valid[port] = (count_q != 2'd0);
    assign port_empty[port] = (count_q == 2'd0);
    assign {head_key_hash[port], head_data[port]} = entry_q[read_ptr_q];

    pop_needs_head : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) head_pop[port] |-> head_valid[port]);
  end

  assign empty = &port_empty;

  // HIT COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hits_taken <= '0;
    end else begin
      hits_taken <= 3'(push[0]) + 3'(push[1]) + 3'(push[2]) + 3'(push[3]);
    end
  end

endmodule
