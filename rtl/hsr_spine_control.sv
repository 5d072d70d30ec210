// Partition reset tree and the narrow spine signals in both directions.
module hsr_spine_control
  import hsr_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,                    // synchronized core reset
  input  logic                            mbist_mode_pin,
  output logic                            mbist_mode,               // registered pin, centre copy
  output logic [3:0]                      column_rst_n,
  output logic [PARTITIONS-1:0]           partition_rst_n,
  input  logic                            mbist_start,
  output logic [PARTITIONS-1:0]           partition_mbist_mode,
  output logic [PARTITIONS-1:0]           partition_mbist_start,
  input  logic [PARTITIONS-1:0]           pull,
  input  logic [PARTITIONS-1:0]           pull_port,
  output logic [PARTITIONS-1:0]           partition_pull,
  output logic [PARTITIONS-1:0]           partition_pull_port,
  input  logic [PARTITIONS-1:0]           partition_reset_done,
  input  logic [PARTITIONS-1:0][1:0]      partition_credit,
  input  logic [PARTITIONS-1:0]           partition_avail,
  input  logic [PARTITIONS-1:0]           partition_avail_last,
  input  logic [PARTITIONS-1:0]           partition_mbist_done,
  input  logic [PARTITIONS-1:0]           partition_mbist_fail,
  output logic [PARTITIONS-1:0]           reset_done,
  output logic                            all_reset_done,
  output logic [PARTITIONS-1:0][1:0]      credit_return,
  output logic [PARTITIONS-1:0]           avail,
  output logic [PARTITIONS-1:0]           avail_last,
  output logic [PARTITIONS-1:0]           mbist_done,
  output logic [PARTITIONS-1:0]           mbist_fail
);

  localparam int COLUMNS = PARTITIONS / 2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_mode <= 1'b0;
    end else begin
      mbist_mode <= mbist_mode_pin;
    end
  end

  // STAGE 1 OUT, ONE PER COLUMN
  logic [COLUMNS-1:0] column_mbist_mode_q;
  logic [COLUMNS-1:0] column_mbist_start_q;

  for (genvar column = 0; column < COLUMNS; column++) begin : gen_column
    // The reset stages clear at once and release on the clock, so that a partition
    // never runs on its power-up state while the core reset is asserted.
    hsr_reset_stage u_column_reset (
      .clk      (clk),
      .rst_n_in (rst_n),
      .rst_n_out(column_rst_n[column])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_mbist_mode_q[column] <= 1'b0;
        column_mbist_start_q[column] <= 1'b0;
      end else begin
        column_mbist_mode_q[column] <= mbist_mode;
        column_mbist_start_q[column] <= mbist_start;
      end
    end
  end

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : gen_partition
    localparam int COLUMN = partition % COLUMNS;

    logic       pull_q;
    logic       pull_port_q;
    logic       reset_done_q;
    logic [1:0] credit_q;
    logic       avail_q;
    logic       avail_last_q;
    logic       mbist_done_q;
    logic       mbist_fail_q;

    // STAGE 1 OUT, PULLS
    always_ff @(posedge clk) begin
      if (!column_rst_n[COLUMN]) begin
        pull_q <= 1'b0;
        pull_port_q <= 1'b0;
      end else begin
        pull_q <= pull[partition];
        pull_port_q <= pull_port[partition];
      end
    end

    // STAGE 2 OUT, AT THE PARTITION
    hsr_reset_stage u_partition_reset (
      .clk      (clk),
      .rst_n_in (column_rst_n[COLUMN]),
      .rst_n_out(partition_rst_n[partition])
    );

    always_ff @(posedge clk) begin
      if (!partition_rst_n[partition]) begin
        partition_mbist_mode[partition] <= 1'b0;
        partition_mbist_start[partition] <= 1'b0;
        partition_pull[partition] <= 1'b0;
        partition_pull_port[partition] <= 1'b0;
      end else begin
        partition_mbist_mode[partition] <= column_mbist_mode_q[COLUMN];
        partition_mbist_start[partition] <= column_mbist_start_q[COLUMN];
        partition_pull[partition] <= pull_q;
        partition_pull_port[partition] <= pull_port_q;
      end
    end

    // STAGE 1 IN, AT THE PARTITION
    always_ff @(posedge clk) begin
      if (!column_rst_n[COLUMN]) begin
        reset_done_q <= 1'b0;
        credit_q <= '0;
        avail_q <= 1'b0;
        avail_last_q <= 1'b0;
        mbist_done_q <= 1'b0;
        mbist_fail_q <= 1'b0;
      end else begin
        reset_done_q <= partition_reset_done[partition];
        credit_q <= partition_credit[partition];
        avail_q <= partition_avail[partition];
        avail_last_q <= partition_avail_last[partition];
        mbist_done_q <= partition_mbist_done[partition];
        mbist_fail_q <= partition_mbist_fail[partition];
      end
    end

    // The arbiter's own registers are the second stage of the announces.
    assign avail[partition] = avail_q;
    assign avail_last[partition] = avail_last_q;

    // STAGE 2 IN, AT THE CENTRE
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reset_done[partition] <= 1'b0;
        credit_return[partition] <= '0;
        mbist_done[partition] <= 1'b0;
        mbist_fail[partition] <= 1'b0;
      end else begin
        reset_done[partition] <= reset_done_q;
        credit_return[partition] <= credit_q;
        mbist_done[partition] <= mbist_done_q;
        mbist_fail[partition] <= mbist_fail_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_reset_done <= 1'b0;
    end else begin
      all_reset_done <= &reset_done;
    end
  end

endmodule
