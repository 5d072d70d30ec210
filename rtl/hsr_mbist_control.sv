// Top-level memory BIST control over the eight partition engines.
module hsr_mbist_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       mbist_mode,
  input  logic       mbist_start,
  output logic       partition_mbist_start,
  input  logic [7:0] partition_mbist_done,
  input  logic [7:0] partition_mbist_fail,
  output logic       mbist_done,
  output logic       mbist_fail
);

  logic       busy;
  logic       accept;
  logic       finished;
  logic [7:0] fallen;  // partition done seen low since the start

  assign accept = mbist_mode && mbist_start && !busy;

  // The partitions' done bits reach us through the spine, so they still show
  // the previous run for a few cycles after the start. A partition counts as
  // finished only after its done has been seen low in this run.
  assign finished = busy && &(fallen & partition_mbist_done);

  // START
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      partition_mbist_start <= 1'b0;
    end else begin
      busy <= accept || (busy && !finished);
      partition_mbist_start <= accept;
    end
  end

  // COMPLETION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fallen <= '0;
    end else if (accept) begin
      fallen <= '0;
    end else if (busy) begin
      fallen <= fallen | ~partition_mbist_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else if (accept) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else if (finished) begin
      mbist_done <= 1'b1;
      mbist_fail <= |partition_mbist_fail;
    end
  end

endmodule
