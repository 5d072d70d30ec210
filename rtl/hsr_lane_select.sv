// Lane valids and the last spine stage of the hits for one partition.
module hsr_lane_select
  import hsr_pkg::*;
#(
  parameter int PARTITION = 0
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,
  input  logic [HIT_PORTS-1:0]                lane_valid,     // lanes for this partition's column
  input  logic [HIT_PORTS-1:0]                lane_row,       // 0 north, 1 south
  input  logic [HIT_PORTS-1:0][HIT_WIDTH-1:0] lane_data,
  input  logic                                flush,
  input  logic [15:0]                         timeout,
  output logic [HIT_PORTS-1:0]                ingress_valid,
  output logic [HIT_PORTS-1:0][HIT_WIDTH-1:0] ingress_data,
  output logic                                config_flush,
  output logic [15:0]                         config_timeout
);

  localparam logic ROW = 1'(PARTITION / 4);

  logic [HIT_PORTS-1:0] select;

  for (genvar lane = 0; lane < HIT_PORTS; lane++) begin : gen_select
    assign select[lane] = lane_valid[lane] && (lane_row[lane] == ROW);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_valid <= '0;
      config_flush <= 1'b0;
    end else begin
      ingress_valid <= select;
      config_flush <= flush;
    end
  end

  hsr_gated_register #(.WIDTH(HIT_PORTS * HIT_WIDTH)) u_data (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .load     (|select),
    .d        (lane_data),
    .q        (ingress_data)
  );

  hsr_gated_register #(.WIDTH(16), .RESET_VALUE(FLUSH_TIMEOUT_RESET)) u_timeout (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .load     (timeout != config_timeout),
    .d        (timeout),
    .q        (config_timeout)
  );

endmodule
