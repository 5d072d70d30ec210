// Behavioural models of the kit's sequential cells in the placed netlists and in the RTL's reset stages, from their Liberty functions.

// Non-blocking updates let every clock buffer and clock gate settle before any
// flop output moves, so a zero-delay run has no race between clock branches.
`define HSR_SCAN_FLOP(name) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D; \
  input SE; \
  input SI; \
  input CLK; \
  always @(posedge CLK) \
    QN <= ~(SE ? SI : D); \
endmodule

`define HSR_LOW_LATCH(name) \
module name (Q, D, CLK); \
  output reg Q; \
  input D; \
  input CLK; \
  always @(CLK or D) \
    if (!CLK) \
      Q <= D; \
endmodule

// RESETN low forces QN high, SETN low forces QN low and wins when both are low.
`define HSR_SET_RESET_FLOP(name) \
module name (QN, D, RESETN, SETN, CLK); \
  output reg QN; \
  input D; \
  input RESETN; \
  input SETN; \
  input CLK; \
  always @(posedge CLK or negedge RESETN or negedge SETN) \
    if (!SETN) \
      QN <= 1'b0; \
    else if (!RESETN) \
      QN <= 1'b1; \
    else \
      QN <= ~D; \
endmodule

// SCAN FLOPS
`HSR_SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`HSR_SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`HSR_SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`HSR_SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`HSR_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`HSR_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`HSR_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`HSR_SCAN_FLOP(SDFHx4_ASAP7_75t_R)

// LOCK-UP LATCHES
`HSR_LOW_LATCH(DLLx1_ASAP7_75t_L)
`HSR_LOW_LATCH(DLLx2_ASAP7_75t_L)
`HSR_LOW_LATCH(DLLx3_ASAP7_75t_L)
`HSR_LOW_LATCH(DLLx1_ASAP7_75t_R)
`HSR_LOW_LATCH(DLLx2_ASAP7_75t_R)
`HSR_LOW_LATCH(DLLx3_ASAP7_75t_R)

// RESET SYNCHRONIZER FLOPS
`HSR_SET_RESET_FLOP(DFFASRHQNx1_ASAP7_75t_L)
`HSR_SET_RESET_FLOP(DFFASRHQNx1_ASAP7_75t_R)
