// Queue of closed pages of a partition, in the order in which they closed.
module hsr_page_queue
  import hsr_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  input  logic                       push,
  input  logic [PAGE_ID_WIDTH-1:0]   push_page,
  input  logic [COUNT_WIDTH-1:0]     push_count,
  input  logic [KEY_WIDTH-1:0]       push_key,
  output logic                       room,           // the directory may close a page

  output logic                       issue_valid,
  output logic [PAGE_ID_WIDTH-1:0]   issue_page,
  output logic [COUNT_WIDTH-1:0]     issue_count,
  output logic [KEY_WIDTH-1:0]       issue_key,
  output logic [DEPTH-1:0]           issue_slot,     // one-hot
  input  logic                       issue_next,     // every run of the issue page was read
  input  logic                       rewind,         // read the runs again from rewind_slot
  input  logic [DEPTH-1:0]           rewind_slot,    // one-hot
  input  logic                       retire          // the oldest page left the reader
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int RECORD_WIDTH = PAGE_ID_WIDTH + COUNT_WIDTH + KEY_WIDTH;

  logic [POINTER_WIDTH-1:0]           write_pointer;
  logic [DEPTH-1:0]                   issue_select;
  logic [DEPTH-1:0]                   pending;        // pushed and not yet read in full
  logic [DEPTH-1:0][RECORD_WIDTH-1:0] store;
  logic [COUNT_BITS-1:0]              used;           // pages pushed and not yet retired
  logic [DEPTH-1:0]                   push_select;

  // STORAGE
  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      push_select[slot] = push && write_pointer == POINTER_WIDTH'(slot);
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    hsr_gated_register #(.WIDTH(RECORD_WIDTH)) u_entry (
      .clk      (clk),
      .rst_n    (rst_n),
      .test_mode(test_mode),
      .load     (push_select[slot]),
      .d        ({push_page, push_count, push_key}),
      .q        (store[slot])
    );
  end

  // ISSUE ENTRY
  // The issue pointer is one-hot and each slot keeps a pending bit, so that the reader's
  // decision to read needs neither a decoder nor a pointer compare.
  always_comb begin
    {issue_page, issue_count, issue_key} = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (issue_select[slot]) begin
        {issue_page, issue_count, issue_key} = {issue_page, issue_count, issue_key} | store[slot];
      end
    end
  end

  assign issue_valid = |(issue_select & pending);
  assign issue_slot = issue_select;

  // The directory closes a page one cycle before it reaches push.
  assign room = push ? (used < COUNT_BITS'(DEPTH - 1)) : (used < COUNT_BITS'(DEPTH));

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      used <= '0;
      issue_select <= DEPTH'(1);
      pending <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_WIDTH'(push);
      used <= used + COUNT_BITS'(push) - COUNT_BITS'(retire);
      if (rewind) begin
        issue_select <= rewind_slot;
      end else if (issue_next) begin
        issue_select <= {issue_select[DEPTH-2:0], issue_select[DEPTH-1]};
      end
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (push_select[slot]) begin
          pending[slot] <= 1'b1;
        end else if (rewind && rewind_slot[slot]) begin
          pending[slot] <= 1'b1;
        end else if (issue_next && issue_select[slot]) begin
          pending[slot] <= 1'b0;
        end
      end
    end
  end

endmodule
