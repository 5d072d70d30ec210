// Flush sequencing between the register block and the hit ports.
module hsr_flush_control (
  input  logic clk,
  input  logic rst_n,
  input  logic flush_request,   // one-cycle pulse
  input  logic ingress_empty,   // every skid buffer empty
  output logic hold,            // keep the hit ports not ready
  output logic config_flush,    // same stage as the allocator's lane register
  output logic flush_pending
);

  logic issue;

  // The ports are not ready in any cycle with a flush pending, so an empty ingress
  // stays empty and no grant can share the cycle with the flush.
  assign issue = flush_pending && ingress_empty;
  assign hold = flush_request || (flush_pending && !issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      config_flush <= 1'b0;
    end else begin
      flush_pending <= hold;
      config_flush <= issue;
    end
  end

endmodule
