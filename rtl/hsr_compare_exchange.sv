// Compare-exchange element of the run sorter.
module hsr_compare_exchange
  import hsr_pkg::*;
(
  input  logic [ENTRY_WIDTH:0] a,     // {invalid, thread, hint}
  input  logic [ENTRY_WIDTH:0] b,
  output logic [ENTRY_WIDTH:0] low,
  output logic [ENTRY_WIDTH:0] high
);

  logic [HINT_WIDTH:0] order_a;
  logic [HINT_WIDTH:0] order_b;
  logic swap;

  // Invalid entries order above every hint
  assign order_a = {a[ENTRY_WIDTH], a[HINT_WIDTH-1:0]};
  assign order_b = {b[ENTRY_WIDTH], b[HINT_WIDTH-1:0]};
  assign swap = order_b < order_a;

  assign low = swap ? b : a;
  assign high = swap ? a : b;

endmodule
