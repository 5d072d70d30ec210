// Reset synchronizer with asynchronous assertion and synchronous release.
module hsr_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic sync_stage1;  // metastable stage, keep off the scan chain
  logic sync_stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // Test mode hands the pin reset straight to the tree so that scan controls it.
  // Written as an AND-OR rather than a mux: a low pin has already cleared sync_stage2,
  // so the result is the same, and synthesis finds no consensus term that would pass
  // the raw pin past test_mode in functional mode.
  assign rst_n_out = sync_stage2 | (test_mode & rst_n_in);

endmodule
