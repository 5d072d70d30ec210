// Behavioural model of the kit's clock gate cell, from its Liberty statetable.
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latched;

  // The latch is open while CLK is low and closes on the rising edge, so the
  // enable is taken glitch-free for the high phase.
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched <= ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
