// Behavioural models of the kit's clock gate cells in the RTL and the final netlists, from their Liberty statetable.

// The latch is open while CLK is low and closes on the rising edge, so the enable is
// taken glitch-free for the high phase. Every size has the same function.
`define HSR_CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA; \
  input SE; \
  input CLK; \
  reg enable_latched; \
  always @(CLK or ENA or SE) \
    if (!CLK) \
      enable_latched <= ENA | SE; \
  assign GCLK = CLK & enable_latched; \
endmodule

`HSR_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`HSR_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`HSR_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`HSR_CLOCK_GATE(ICGx4_ASAP7_75t_L)
`HSR_CLOCK_GATE(ICGx5_ASAP7_75t_L)
`HSR_CLOCK_GATE(ICGx8DC_ASAP7_75t_L)
