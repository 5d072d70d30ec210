module scan_top_tb;

  localparam int CHAINS = 32;

  logic clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_shift_driver #(.CHAINS(CHAINS)) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Both clocks come from one source, as in the scan_shift mode where they are
  // timed as related. Both resets are low, which test_mode passes straight to
  // the reset tree.
  hsr_top dut (
    .clk         (clk),
    .rst_n       (1'b0),
    .hit0_valid  (1'b0),
    .hit0_ready  (),
    .hit0_data   ('0),
    .hit1_valid  (1'b0),
    .hit1_ready  (),
    .hit1_data   ('0),
    .hit2_valid  (1'b0),
    .hit2_ready  (),
    .hit2_data   ('0),
    .hit3_valid  (1'b0),
    .hit3_ready  (),
    .hit3_data   ('0),
    .warp0_valid (),
    .warp0_ready (1'b0),
    .warp0_data  (),
    .warp0_key   (),
    .warp0_mask  (),
    .warp0_last  (),
    .warp1_valid (),
    .warp1_ready (1'b0),
    .warp1_data  (),
    .warp1_key   (),
    .warp1_mask  (),
    .warp1_last  (),
    .reg_clk     (clk),
    .reg_rst_n   (1'b0),
    .reg_req     (1'b0),
    .reg_ack     (),
    .reg_write   (1'b0),
    .reg_addr    (4'd0),
    .reg_wdata   (32'd0),
    .reg_rdata   (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mbist_mode  (1'b0),
    .mbist_start (1'b0),
    .mbist_done  (),
    .mbist_fail  ()
  );

endmodule
