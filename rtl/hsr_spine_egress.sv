// Egress spine from the partition beat outputs to the two warp port buffers.
module hsr_spine_egress
  import hsr_pkg::*;
#(
  parameter int PAYLOAD_WIDTH = 1 + ENTRIES_PER_ROW + KEY_WIDTH + BEAT_WIDTH
) (
  input  logic                                               clk,
  input  logic                                               rst_n,
  input  logic                                               test_mode,
  input  logic [3:0]                                         column_rst_n,
  input  logic [PARTITIONS-1:0]                              beat_valid,
  input  logic [PARTITIONS-1:0]                              beat_port,
  input  logic [PARTITIONS-1:0][PAYLOAD_WIDTH-1:0]           beat_payload,
  output logic [WARP_PORTS-1:0]                              port_valid,
  output logic [WARP_PORTS-1:0][PAYLOAD_WIDTH-1:0]           port_payload
);

  localparam int COLUMNS = PARTITIONS / 2;
  localparam int HALVES = 2;

  logic [PARTITIONS-1:0]                                 stage_valid_q;
  logic [PARTITIONS-1:0]                                 stage_port_q;
  logic [PARTITIONS-1:0][PAYLOAD_WIDTH-1:0]              stage_payload_q;
  logic [HALVES-1:0][WARP_PORTS-1:0]                     half_valid_q;
  logic [HALVES-1:0][WARP_PORTS-1:0][PAYLOAD_WIDTH-1:0]  half_payload_q;

  // STAGE 1, ONE PER PARTITION
  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : gen_partition
    localparam int COLUMN = partition % COLUMNS;

    always_ff @(posedge clk) begin
      if (!column_rst_n[COLUMN]) begin
        stage_valid_q[partition] <= 1'b0;
        stage_port_q[partition] <= 1'b0;
      end else begin
        stage_valid_q[partition] <= beat_valid[partition];
        stage_port_q[partition] <= beat_port[partition];
      end
    end

    hsr_gated_register #(.WIDTH(PAYLOAD_WIDTH)) u_beat (
      .clk      (clk),
      .rst_n    (column_rst_n[COLUMN]),
      .test_mode(test_mode),
      .load     (beat_valid[partition]),
      .d        (beat_payload[partition]),
      .q        (stage_payload_q[partition])
    );
  end

  // STAGE 2, ONE PER HALF AND PORT
  // Pulls leave the arbiter at most one per port per cycle and every partition is the same
  // number of stages away, so at most one stage 1 register holds a beat for a port.
  for (genvar half = 0; half < HALVES; half++) begin : gen_half
    for (genvar port = 0; port < WARP_PORTS; port++) begin : gen_port
      logic [PARTITIONS-1:0]    select;
      logic [PAYLOAD_WIDTH-1:0] merged;

      always_comb begin
        merged = '0;
        for (int partition = 0; partition < PARTITIONS; partition++) begin
          select[partition] = stage_valid_q[partition] && (stage_port_q[partition] == 1'(port))
                              && ((partition % COLUMNS) / 2 == half);
          merged = merged | ({PAYLOAD_WIDTH{select[partition]}} & stage_payload_q[partition]);
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          half_valid_q[half][port] <= 1'b0;
        end else begin
          half_valid_q[half][port] <= |select;
        end
      end

      hsr_gated_register #(.WIDTH(PAYLOAD_WIDTH)) u_beat (
        .clk      (clk),
        .rst_n    (rst_n),
        .test_mode(test_mode),
        .load     (|select),
        .d        (merged),
        .q        (half_payload_q[half][port])
      );

      one_beat_per_port : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(select));
    end
  end

  // CENTRE
  for (genvar port = 0; port < WARP_PORTS; port++) begin : gen_centre
    assign port_valid[port] = half_valid_q[0][port] || half_valid_q[1][port];
    assign port_payload[port] = half_valid_q[0][port] ? half_payload_q[0][port] : half_payload_q[1][port];

    one_half_per_port : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(half_valid_q[0][port] && half_valid_q[1][port]));
  end

endmodule
