// One stage of the reset tree, cleared at once and released on the next clock.
module hsr_reset_stage (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage_n;

  // The kit's flip-flop with asynchronous clear holds its output while rst_n_in is low,
  // from power-up on, and has no scan twin, so it stays off the chains.
  DFFASRHQNx1_ASAP7_75t_R u_flop (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (stage_n)
  );

  assign rst_n_out = ~stage_n;

endmodule
