// Egress buffer of 16 beats, with beat packing, announcements and pulls.
module hsr_egress_buffer
  import hsr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   hit_valid,
  input  logic [ENTRY_WIDTH-1:0] hit_entry,
  input  logic [KEY_WIDTH-1:0]   hit_key,
  input  logic                   hit_last,          // last hit of its page
  input  logic                   reserve,           // a page starts and takes its beats
  input  logic [3:0]             reserve_beats,
  output logic [4:0]             beats_free,
  input  logic                   announce,
  input  logic                   announce_last,
  input  logic                   egress_pull,
  input  logic                   egress_pull_port,
  output logic                   egress_avail,
  output logic                   egress_avail_last,
  output logic                   egress_beat_valid,
  output logic                   egress_beat_port,
  output logic [BEAT_WIDTH-1:0]  egress_beat_data,
  output logic [KEY_WIDTH-1:0]   egress_beat_key,
  output logic [ENTRIES_PER_ROW-1:0] egress_beat_mask,
  output logic                   egress_beat_last
);

  localparam int DEPTH = 2 * BEATS_PER_WARP;
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int SLOT_WIDTH = BEAT_WIDTH + KEY_WIDTH + ENTRIES_PER_ROW + 1;

  logic [ENTRIES_PER_ROW-2:0][ENTRY_WIDTH-1:0] gather;   // first entries of the open beat
  logic [1:0] gather_count;
  logic beat_done;
  logic [BEAT_WIDTH-1:0] beat_data;
  logic [ENTRIES_PER_ROW-1:0] beat_mask;
  logic [DEPTH-1:0][SLOT_WIDTH-1:0] slots;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;

  // BEAT PACKING
  assign beat_done = hit_valid && (gather_count == 2'd3 || hit_last);

  assign beat_mask = {gather_count == 2'd3, gather_count >= 2'd2, gather_count != 2'd0, 1'b1};

  for (genvar entry = 0; entry < ENTRIES_PER_ROW - 1; entry++) begin : g_entry
    assign beat_data[ENTRY_WIDTH*entry +: ENTRY_WIDTH] = gather_count == 2'(entry) ? hit_entry
                                                       : beat_mask[entry + 1] ? gather[entry] : '0;
  end

  assign beat_data[BEAT_WIDTH-1 -: ENTRY_WIDTH] = beat_mask[ENTRIES_PER_ROW-1] ? hit_entry : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather <= '0;
      gather_count <= '0;
    end else if (hit_valid) begin
      if (!beat_done) begin
        gather[gather_count] <= hit_entry;
      end
      gather_count <= beat_done ? 2'd0 : gather_count + 2'd1;
    end
  end

  // BEAT SLOTS
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    hsr_gated_register #(.WIDTH(SLOT_WIDTH)) u_contents (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .load      (beat_done && write_pointer == POINTER_WIDTH'(slot)),
      .d         ({beat_data, hit_key, beat_mask, hit_last}),
      .q         (slots[slot])
    );
  end

  // POINTERS AND SPACE
  // Space is taken for a whole page when it starts and given back as each beat is pulled.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      beats_free <= 5'(DEPTH);
    end else begin
      if (beat_done) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (egress_pull) begin
        read_pointer <= read_pointer + 1'b1;
      end
      beats_free <= beats_free - (reserve ? 5'(reserve_beats) : 5'd0) + 5'(egress_pull);
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_avail <= 1'b0;
      egress_avail_last <= 1'b0;
      egress_beat_valid <= 1'b0;
      egress_beat_port <= 1'b0;
    end else begin
      egress_avail <= announce;
      egress_avail_last <= announce && announce_last;
      egress_beat_valid <= egress_pull;
      egress_beat_port <= egress_pull_port;
    end
  end

  hsr_gated_register #(.WIDTH(SLOT_WIDTH)) u_beat (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (egress_pull),
    .d         (slots[read_pointer]),
    .q         ({egress_beat_data, egress_beat_key, egress_beat_mask, egress_beat_last})
  );

  // CHECKS
  room_for_page : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    reserve |-> beats_free >= 5'(reserve_beats));
  pull_of_reserved : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    egress_pull |-> beats_free < 5'(DEPTH));

endmodule
