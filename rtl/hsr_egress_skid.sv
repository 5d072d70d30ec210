// Beat buffer and output register of one warp port.
module hsr_egress_skid
  import hsr_pkg::*;
#(
  parameter int PAYLOAD_WIDTH = 1 + ENTRIES_PER_ROW + KEY_WIDTH + BEAT_WIDTH,
  parameter int DEPTH = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      clear,          // BIST owns the unit
  input  logic                      beat_valid,
  input  logic [PAYLOAD_WIDTH-1:0]  beat_payload,   // {last, mask, key, data}
  input  logic                      pull_issued,    // pull for this port left the arbiter last cycle
  output logic                      room,           // a pull may be issued this cycle
  output logic [$clog2(DEPTH + 2)-1:0] places,      // places taken before this cycle's pull
  output logic                      transfer,       // a beat left the port last cycle
  output logic                      warp_valid,
  input  logic                      warp_ready,
  output logic [BEAT_WIDTH-1:0]     warp_data,
  output logic [KEY_WIDTH-1:0]      warp_key,
  output logic [ENTRIES_PER_ROW-1:0] warp_mask,
  output logic                      warp_last,
  output logic                      warp_sent       // a last beat left the port last cycle
);

  // The output register counts as one more place for a pulled beat.
  localparam int CAPACITY = DEPTH + 1;
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int FILL_WIDTH = $clog2(CAPACITY + 1);

  logic [DEPTH-1:0][PAYLOAD_WIDTH-1:0] entry_q;
  logic [POINTER_WIDTH-1:0]            write_ptr_q;
  logic [POINTER_WIDTH-1:0]            read_ptr_q;
  logic [FILL_WIDTH-1:0]              count_q;
  logic [FILL_WIDTH-1:0]              outstanding_q;
  logic [PAYLOAD_WIDTH-1:0]            out_payload_q;

  logic take;
  logic from_buffer;
  logic bypass;
  logic buffer_write;

  // PULL ACCOUNTING
  // A pull holds a place from the cycle it is issued until its beat has left the port. The
  // transfer is seen a cycle late to keep warp_ready away from the arbiter, so the round trip
  // from pull to a free place is DEPTH + 1 cycles.
  assign places = outstanding_q + FILL_WIDTH'(pull_issued) - FILL_WIDTH'(transfer);
  assign room = (places < FILL_WIDTH'(CAPACITY));

  // BUFFER
  assign take = !warp_valid || warp_ready;
  assign from_buffer = take && (count_q != '0);
  assign bypass = take && (count_q == '0) && beat_valid;
  assign buffer_write = beat_valid && !bypass;

  // An arriving beat is always written at the write pointer and is kept only if it does not
  // bypass, which keeps warp_ready out of the entry enables.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    hsr_gated_register #(.WIDTH(PAYLOAD_WIDTH)) u_entry (
      .clk      (clk),
      .rst_n    (rst_n),
      .test_mode(test_mode),
      .load     (beat_valid && (write_ptr_q == POINTER_WIDTH'(entry))),
      .d        (beat_payload),
      .q        (entry_q[entry])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
      outstanding_q <= '0;
      transfer <= 1'b0;
      warp_valid <= 1'b0;
      warp_sent <= 1'b0;
    end else begin
      if (buffer_write) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      if (from_buffer) begin
        read_ptr_q <= read_ptr_q + 1'b1;
      end
      count_q <= count_q + FILL_WIDTH'(buffer_write) - FILL_WIDTH'(from_buffer);
      outstanding_q <= places;
      transfer <= warp_valid && warp_ready;
      if (take) begin
        warp_valid <= from_buffer || beat_valid;
      end
      warp_sent <= warp_valid && warp_ready && warp_last;
    end
  end

  // OUTPUT REGISTER
  hsr_gated_register #(.WIDTH(PAYLOAD_WIDTH)) u_out (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .load     (from_buffer || bypass),
    .d        (from_buffer ? entry_q[read_ptr_q] : beat_payload),
    .q        (out_payload_q)
  );

  assign {warp_last, warp_mask, warp_key, warp_data} = out_payload_q;

  no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || clear) !(buffer_write && !from_buffer && (count_q == FILL_WIDTH'(DEPTH))));
  places_cover_beats : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || clear) (count_q + FILL_WIDTH'(warp_valid)) <= outstanding_q);

endmodule
