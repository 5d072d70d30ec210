// Four-way merge of a page's sorted runs at one hit per cycle.
module hsr_merge
  import hsr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   bypass_valid,       // sorted run straight from the sorter
  input  logic [RUN_WIDTH-1:0]   bypass_entries,
  input  logic [1:0]             bypass_index,
  input  logic [COUNT_WIDTH-1:0] bypass_count,
  input  logic [KEY_WIDTH-1:0]   bypass_key,
  input  logic                   fetch,              // staging head page becomes the next page
  input  logic [COUNT_WIDTH-1:0] fetch_count,
  input  logic [KEY_WIDTH-1:0]   fetch_key,
  input  logic                   fill_even_valid,
  input  logic                   fill_even_high,
  input  logic [RUN_WIDTH-1:0]   fill_even_entries,
  input  logic                   fill_odd_valid,
  input  logic                   fill_odd_high,
  input  logic [RUN_WIDTH-1:0]   fill_odd_entries,
  output logic                   next_free,          // next page registers can start a page
  input  logic [4:0]             beats_free,
  output logic                   load,               // next page enters the run registers
  output logic [3:0]             load_beats,
  output logic                   announce,
  output logic                   announce_last,
  output logic                   hit_valid,
  output logic [ENTRY_WIDTH-1:0] hit_entry,
  output logic [KEY_WIDTH-1:0]   hit_key,
  output logic                   hit_last
);

  logic [RUNS_PER_PAGE-1:0][RUN_WIDTH-1:0] next_entries;
  logic [RUNS_PER_PAGE-1:0] next_write;
  logic [RUNS_PER_PAGE-1:0] next_need;
  logic [RUNS_PER_PAGE-1:0] next_loaded;
  logic [RUNS_PER_PAGE-1:0] start_need;
  logic [KEY_WIDTH-1:0] next_key;
  logic [COUNT_WIDTH-1:0] next_count;
  logic [COUNT_WIDTH-1:0] start_count;
  logic next_busy;
  logic next_start;
  logic next_complete;

  logic [RUNS_PER_PAGE-1:0][ENTRY_WIDTH-1:0] head_entry;
  logic [RUNS_PER_PAGE-1:0][HINT_WIDTH:0] head_order;
  logic [RUNS_PER_PAGE-1:0] head_valid;
  logic [RUNS_PER_PAGE-1:0] win;
  logic [RUNS_PER_PAGE-1:0] advance;
  logic [ENTRY_WIDTH-1:0] pick_entry;
  logic ahead_01;
  logic ahead_02;
  logic ahead_03;
  logic ahead_12;
  logic ahead_13;
  logic ahead_23;

  logic active;
  logic last_pick;
  logic [COUNT_WIDTH-1:0] remaining;                // hits left including this cycle's pick
  logic [1:0] position;                             // pick index within its beat
  logic [KEY_WIDTH-1:0] key;

  // NEXT PAGE CONTROL
  assign next_start = fetch || (bypass_valid && bypass_index == 2'd0);
  assign start_count = fetch ? fetch_count : bypass_count;
  assign next_complete = next_busy && (&(next_loaded | ~next_need));
  assign next_free = !next_busy || load;
  assign load_beats = 4'((next_count + COUNT_WIDTH'(3)) >> 2);

  always_comb begin
    for (int run = 0; run < RUNS_PER_PAGE; run++) begin
      start_need[run] = start_count > COUNT_WIDTH'(RUN_ENTRIES * run);
      next_write[run] = (bypass_valid && bypass_index == 2'(run))
                     || (fill_even_valid && {fill_even_high, 1'b0} == 2'(run))
                     || (fill_odd_valid && {fill_odd_high, 1'b1} == 2'(run));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_busy <= 1'b0;
      next_key <= '0;
      next_count <= '0;
      next_need <= '0;
      next_loaded <= '0;
    end else begin
      next_busy <= next_start || (next_busy && !load);
      if (next_start) begin
        next_key <= fetch ? fetch_key : bypass_key;
        next_count <= start_count;
        next_need <= start_need;
      end
      next_loaded <= (next_start ? '0 : next_loaded) | next_write;
    end
  end

  // NEXT PAGE RUNS
  for (genvar run = 0; run < RUNS_PER_PAGE; run++) begin : g_next
    logic [RUN_WIDTH-1:0] fill_entries;

    if (run % 2 == 0) begin : g_even
      assign fill_entries = fill_even_entries;
    end else begin : g_odd
      assign fill_entries = fill_odd_entries;
    end

    hsr_gated_register #(.WIDTH(RUN_WIDTH)) u_entries (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .load      (next_write[run]),
      .d         (bypass_valid ? bypass_entries : fill_entries),
      .q         (next_entries[run])
    );
  end

  // PAGE LOAD
  // A page starts only with room for all its beats, so it never stalls once started.
  assign last_pick = active && remaining == COUNT_WIDTH'(1);
  assign load = next_complete && (!active || last_pick) && beats_free >= {1'b0, load_beats};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      remaining <= '0;
      position <= '0;
      key <= '0;
    end else if (load) begin
      active <= 1'b1;
      remaining <= next_count;
      position <= '0;
      key <= next_key;
    end else if (active) begin
      active <= !last_pick;
      remaining <= remaining - COUNT_WIDTH'(1);
      position <= position + 2'd1;
    end
  end

  // RUN REGISTERS
  // Each run shifts down as its head is taken, so the head is always entry 0.
  for (genvar run = 0; run < RUNS_PER_PAGE; run++) begin : g_run
    logic [RUN_WIDTH-1:0] entries;
    logic [RUN_ENTRIES-1:0] valid;
    logic [RUN_ENTRIES-1:0] load_valid;

    for (genvar entry = 0; entry < RUN_ENTRIES; entry++) begin : g_valid
      assign load_valid[entry] = next_count > COUNT_WIDTH'(RUN_ENTRIES * run + entry);
    end

    hsr_gated_register #(.WIDTH(RUN_WIDTH + RUN_ENTRIES)) u_entries (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .load      (load || advance[run]),
      .d         (load ? {next_entries[run], load_valid}
                       : {ENTRY_WIDTH'(0), entries[RUN_WIDTH-1:ENTRY_WIDTH], 1'b0, valid[RUN_ENTRIES-1:1]}),
      .q         ({entries, valid})
    );

    assign head_entry[run] = entries[ENTRY_WIDTH-1:0];
    assign head_valid[run] = valid[0];
    assign head_order[run] = {!valid[0], entries[HINT_WIDTH-1:0]};
  end

  // PICK
  // Ties go to the lower run, which leaves exactly one winner.
  assign ahead_01 = head_order[0] <= head_order[1];
  assign ahead_02 = head_order[0] <= head_order[2];
  assign ahead_03 = head_order[0] <= head_order[3];
  assign ahead_12 = head_order[1] <= head_order[2];
  assign ahead_13 = head_order[1] <= head_order[3];
  assign ahead_23 = head_order[2] <= head_order[3];

  assign win[0] = ahead_01 && ahead_02 && ahead_03;
  assign win[1] = !ahead_01 && ahead_12 && ahead_13;
  assign win[2] = !ahead_02 && !ahead_12 && ahead_23;
  assign win[3] = !ahead_03 && !ahead_13 && !ahead_23;
  assign advance = active ? win : '0;

  always_comb begin
    pick_entry = '0;
    for (int run = 0; run < RUNS_PER_PAGE; run++) begin
      pick_entry = pick_entry | (win[run] ? head_entry[run] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      hit_entry <= '0;
      hit_key <= '0;
      hit_last <= 1'b0;
    end else begin
      hit_valid <= active;
      hit_entry <= pick_entry;
      hit_key <= key;
      hit_last <= last_pick;
    end
  end

  // BEAT ANNOUNCE
  // Beat b + 1 is announced while hit 4b + 2 is picked. The beat can then be read from the
  // egress buffer six cycles after egress_avail, the first cycle in which its pull can be seen.
  assign announce = load || (active && position == 2'd2 && remaining > COUNT_WIDTH'(2));
  assign announce_last = load ? next_count <= COUNT_WIDTH'(4) : remaining <= COUNT_WIDTH'(6);

  // CHECKS
  one_valid_winner : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    active |-> $onehot(win) && (win & head_valid) != '0);
  run_written_once : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    next_write != '0 |-> (next_busy || next_start) && (next_start || (next_write & next_loaded) == '0));

endmodule
