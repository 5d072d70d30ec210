// Register group clocked through a clock gate.
module hsr_gated_register #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  // The gate also opens in reset so that the synchronous reset reaches the group.
  hsr_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (load || !rst_n),
    .test_enable(test_mode),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      q <= RESET_VALUE;
    end else begin
      q <= d;
    end
  end

endmodule
