module scan_partition_tb;

  localparam int CHAINS = 4;

  logic clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_shift_driver #(.CHAINS(CHAINS)) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // The functional inputs are held at 0 with the partition in reset, which keeps
  // the logic between the flops at known values while the chains shift.
  hsr_partition dut (
    .clk               (clk),
    .rst_n             (1'b0),
    .reset_done        (),
    .ingress0_valid    (1'b0),
    .ingress0_data     ('0),
    .ingress1_valid    (1'b0),
    .ingress1_data     ('0),
    .ingress2_valid    (1'b0),
    .ingress2_data     ('0),
    .ingress3_valid    (1'b0),
    .ingress3_data     ('0),
    .ingress_credit    (),
    .egress_avail      (),
    .egress_avail_last (),
    .egress_pull       (1'b0),
    .egress_pull_port  (1'b0),
    .egress_beat_valid (),
    .egress_beat_port  (),
    .egress_beat_data  (),
    .egress_beat_key   (),
    .egress_beat_mask  (),
    .egress_beat_last  (),
    .config_timeout    (16'd0),
    .config_flush      (1'b0),
    .mbist_mode        (1'b0),
    .mbist_start       (1'b0),
    .mbist_done        (),
    .mbist_fail        (),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

endmodule
