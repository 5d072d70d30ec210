// Staging SRAMs of sorted runs, kept as a queue of 32 page slots.
module hsr_staging
  import hsr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   write_valid,       // sorted run for staging
  input  logic [RUN_WIDTH-1:0]   write_entries,
  input  logic [1:0]             write_index,
  input  logic                   write_last,
  input  logic [COUNT_WIDTH-1:0] write_count,
  input  logic [KEY_WIDTH-1:0]   write_key,
  output logic                   empty,             // no page held or being written
  output logic                   head_ready,        // oldest page fully written
  output logic [KEY_WIDTH-1:0]   head_key,
  output logic [COUNT_WIDTH-1:0] head_count,
  input  logic                   fetch,             // oldest page taken, its reads start now
  output logic                   released,          // last read of the fetched page issued
  output logic                   fill_even_valid,   // run 0 or 2 on staging_rdata0
  output logic                   fill_even_high,
  output logic                   fill_odd_valid,    // run 1 or 3 on staging_rdata1
  output logic                   fill_odd_high,
  input  logic                   mbist_mode,
  input  logic                   bist_ce,
  input  logic                   bist_we,
  input  logic [STAGING_SRAM_ADDR_WIDTH-1:0] bist_addr,
  input  logic [RUN_WIDTH-1:0]   bist_wdata,
  output logic [RUN_WIDTH-1:0]   staging_rdata0,
  output logic [RUN_WIDTH-1:0]   staging_rdata1
);

  localparam int SLOTS = STAGING_SRAM_WORDS / 2;
  localparam int SLOT_WIDTH = $clog2(SLOTS);

  logic [SLOTS-1:0][KEY_WIDTH-1:0] slot_key;
  logic [SLOTS-1:0][COUNT_WIDTH-1:0] slot_count;
  logic [SLOT_WIDTH-1:0] write_slot;
  logic [SLOT_WIDTH-1:0] head_slot;
  logic [SLOT_WIDTH-1:0] fetch_slot;
  logic [SLOT_WIDTH:0] pages;                      // allocated slots, 0 to 32
  logic writing;                                   // youngest page still missing runs
  logic [RUNS_PER_PAGE-1:0] pending;               // runs of the fetched page not yet read
  logic [RUNS_PER_PAGE-1:0] pending_now;
  logic [RUNS_PER_PAGE-1:0] pending_after;
  logic [SLOT_WIDTH-1:0] read_slot;
  logic write_even;
  logic write_odd;
  logic read_even;
  logic read_odd;
  logic read_even_high;
  logic read_odd_high;
  logic allocate;

  // PAGE QUEUE
  assign allocate = write_valid && write_index == 2'd0;
  assign empty = pages == '0;
  assign head_ready = pages > (SLOT_WIDTH + 1)'(1) || (pages == (SLOT_WIDTH + 1)'(1) && !writing);
  assign head_key = slot_key[head_slot];
  assign head_count = slot_count[head_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pages <= '0;
      writing <= 1'b0;
      write_slot <= '0;
      head_slot <= '0;
    end else begin
      pages <= pages + (SLOT_WIDTH + 1)'(allocate) - (SLOT_WIDTH + 1)'(fetch);
      if (write_valid) begin
        writing <= !write_last;
      end
      if (write_valid && write_last) begin
        write_slot <= write_slot + 1'b1;
      end
      if (fetch) begin
        head_slot <= head_slot + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_key <= '0;
      slot_count <= '0;
    end else if (allocate) begin
      slot_key[write_slot] <= write_key;
      slot_count[write_slot] <= write_count;
    end
  end

  // READ SCHEDULE
  // Sorter writes win the port because the sorter never stalls. A read waits for a cycle
  // without a write to its SRAM.
  assign write_even = write_valid && !write_index[0];
  assign write_odd = write_valid && write_index[0];

  always_comb begin
    pending_now = pending;
    read_slot = fetch_slot;
    if (fetch) begin
      for (int run = 0; run < RUNS_PER_PAGE; run++) begin
        pending_now[run] = head_count > COUNT_WIDTH'(RUN_ENTRIES * run);
      end
      read_slot = head_slot;
    end
  end

  assign read_even = (pending_now[0] || pending_now[2]) && !write_even;
  assign read_odd = (pending_now[1] || pending_now[3]) && !write_odd;
  assign read_even_high = !pending_now[0];
  assign read_odd_high = !pending_now[1];

  always_comb begin
    pending_after = pending_now;
    if (read_even) begin
      pending_after[{read_even_high, 1'b0}] = 1'b0;
    end
    if (read_odd) begin
      pending_after[{read_odd_high, 1'b1}] = 1'b0;
    end
  end

  assign released = pending_now != '0 && pending_after == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      fetch_slot <= '0;
      fill_even_valid <= 1'b0;
      fill_even_high <= 1'b0;
      fill_odd_valid <= 1'b0;
      fill_odd_high <= 1'b0;
    end else begin
      pending <= pending_after;
      if (fetch) begin
        fetch_slot <= head_slot;
      end
      fill_even_valid <= read_even;
      fill_even_high <= read_even_high;
      fill_odd_valid <= read_odd;
      fill_odd_high <= read_odd_high;
    end
  end

  // MEMORIES
  hsr_sram_staging u_even (
    .clk        (clk),
    .mbist_mode (mbist_mode),
    .ce         (write_even || read_even),
    .we         (write_even),
    .addr       (write_even ? {write_slot, write_index[1]} : {read_slot, read_even_high}),
    .wdata      (write_entries),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (staging_rdata0)
  );

  hsr_sram_staging u_odd (
    .clk        (clk),
    .mbist_mode (mbist_mode),
    .ce         (write_odd || read_odd),
    .we         (write_odd),
    .addr       (write_odd ? {write_slot, write_index[1]} : {read_slot, read_odd_high}),
    .wdata      (write_entries),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (staging_rdata1)
  );

  // CHECKS
  slot_free : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(allocate && pages == (SLOT_WIDTH + 1)'(SLOTS)));
  fetch_ready : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    fetch |-> head_ready && pending == '0);

endmodule
