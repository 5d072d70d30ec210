// Ingress spine from the allocator's lane register to the partition pins.
module hsr_spine_ingress
  import hsr_pkg::*;
(
  input  logic                                                  clk,
  input  logic                                                  test_mode,
  input  logic [3:0]                                            column_rst_n,
  input  logic [PARTITIONS-1:0]                                 partition_rst_n,
  input  logic [HIT_PORTS-1:0]                                  lane_valid,
  input  logic [HIT_PORTS-1:0][2:0]                             lane_partition,
  input  logic [HIT_PORTS-1:0][HIT_WIDTH-1:0]                   lane_data,
  input  logic                                                  flush,
  input  logic [15:0]                                           timeout,
  output logic [PARTITIONS-1:0][HIT_PORTS-1:0]                  ingress_valid,
  output logic [PARTITIONS-1:0][HIT_PORTS-1:0][HIT_WIDTH-1:0]   ingress_data,
  output logic [PARTITIONS-1:0]                                 config_flush,
  output logic [PARTITIONS-1:0][15:0]                           config_timeout
);

  localparam int COLUMNS = PARTITIONS / 2;

  logic [COLUMNS-1:0][HIT_PORTS-1:0]                column_valid_d;
  logic [COLUMNS-1:0][HIT_PORTS-1:0]                column_valid_q;
  logic [COLUMNS-1:0][HIT_PORTS-1:0]                column_row_q;
  logic [COLUMNS-1:0][HIT_PORTS-1:0][HIT_WIDTH-1:0] column_data_q;
  logic [COLUMNS-1:0]                               column_flush_q;
  logic [COLUMNS-1:0][15:0]                         column_timeout_q;

  // STAGE 1, ONE PER COLUMN
  // The half bus reaches a register per column, next to the near column and between the
  // partitions for the far one. Each keeps only the lanes for its own north and south partition.
  for (genvar column = 0; column < COLUMNS; column++) begin : gen_column
    logic [HIT_PORTS-1:0] lane_row;

    for (genvar lane = 0; lane < HIT_PORTS; lane++) begin : gen_lane
      assign column_valid_d[column][lane] = lane_valid[lane] && (lane_partition[lane][1:0] == 2'(column));
      assign lane_row[lane] = lane_partition[lane][2];
    end

    always_ff @(posedge clk) begin
      if (!column_rst_n[column]) begin
        column_valid_q[column] <= '0;
        column_flush_q[column] <= 1'b0;
      end else begin
        column_valid_q[column] <= column_valid_d[column];
        column_flush_q[column] <= flush;
      end
    end

    hsr_gated_register #(.WIDTH(HIT_PORTS * (1 + HIT_WIDTH))) u_lanes (
      .clk      (clk),
      .rst_n    (column_rst_n[column]),
      .test_mode(test_mode),
      .load     (|column_valid_d[column]),
      .d        ({lane_row, lane_data}),
      .q        ({column_row_q[column], column_data_q[column]})
    );

    hsr_gated_register #(.WIDTH(16), .RESET_VALUE(FLUSH_TIMEOUT_RESET)) u_timeout (
      .clk      (clk),
      .rst_n    (column_rst_n[column]),
      .test_mode(test_mode),
      .load     (timeout != column_timeout_q[column]),
      .d        (timeout),
      .q        (column_timeout_q[column])
    );
  end

  // STAGE 2, ONE PER PARTITION
  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : gen_partition
    localparam int COLUMN = partition % COLUMNS;

    hsr_lane_select #(.PARTITION(partition)) u_lane_select (
      .clk           (clk),
      .rst_n         (partition_rst_n[partition]),
      .test_mode     (test_mode),
      .lane_valid    (column_valid_q[COLUMN]),
      .lane_row      (column_row_q[COLUMN]),
      .lane_data     (column_data_q[COLUMN]),
      .flush         (column_flush_q[COLUMN]),
      .timeout       (column_timeout_q[COLUMN]),
      .ingress_valid (ingress_valid[partition]),
      .ingress_data  (ingress_data[partition]),
      .config_flush  (config_flush[partition]),
      .config_timeout(config_timeout[partition])
    );
  end

endmodule
