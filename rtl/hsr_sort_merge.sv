// Sorting side of the partition: sorter, staging, merge and egress buffer.
module hsr_sort_merge
  import hsr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   run_valid,
  output logic                   run_ready,
  input  logic [RUN_WIDTH-1:0]   run_entries,
  input  logic [1:0]             run_index,
  input  logic                   run_last,
  input  logic [COUNT_WIDTH-1:0] run_count,
  input  logic [KEY_WIDTH-1:0]   run_key,
  input  logic                   egress_pull,
  input  logic                   egress_pull_port,
  output logic                   egress_avail,
  output logic                   egress_avail_last,
  output logic                   egress_beat_valid,
  output logic                   egress_beat_port,
  output logic [BEAT_WIDTH-1:0]  egress_beat_data,
  output logic [KEY_WIDTH-1:0]   egress_beat_key,
  output logic [ENTRIES_PER_ROW-1:0] egress_beat_mask,
  output logic                   egress_beat_last,
  input  logic                   mbist_mode,
  input  logic                   staging_bist_ce,
  input  logic                   staging_bist_we,
  input  logic [STAGING_SRAM_ADDR_WIDTH-1:0] staging_bist_addr,
  input  logic [RUN_WIDTH-1:0]   staging_bist_wdata,
  output logic [RUN_WIDTH-1:0]   staging_rdata0,
  output logic [RUN_WIDTH-1:0]   staging_rdata1
);

  localparam int SLOTS = STAGING_SRAM_WORDS / 2;
  localparam int RESERVE_WIDTH = $clog2(SLOTS + 1);

  logic run_accept;
  logic in_page;                                    // a page has runs still to come
  logic [RESERVE_WIDTH-1:0] reserved;               // pages that may still need a staging slot
  logic [RESERVE_WIDTH-1:0] reserved_after;
  logic in_page_after;

  logic sorted_valid;
  logic [RUN_WIDTH-1:0] sorted_entries;
  logic [1:0] sorted_index;
  logic sorted_last;
  logic [COUNT_WIDTH-1:0] sorted_count;
  logic [KEY_WIDTH-1:0] sorted_key;

  logic bypass_page;                                // runs of the current sorted page skip staging
  logic bypass_start;
  logic bypass_valid;
  logic stage_valid;

  logic staging_empty;
  logic head_ready;
  logic [KEY_WIDTH-1:0] head_key;
  logic [COUNT_WIDTH-1:0] head_count;
  logic fetch;
  logic released;
  logic fill_even_valid;
  logic fill_even_high;
  logic fill_odd_valid;
  logic fill_odd_high;

  logic next_free;
  logic [4:0] beats_free;
  logic load;
  logic [3:0] load_beats;
  logic announce;
  logic announce_last;
  logic hit_valid;
  logic [ENTRY_WIDTH-1:0] hit_entry;
  logic [KEY_WIDTH-1:0] hit_key;
  logic hit_last;

  // RUN INPUT
  // A page holds a staging slot from its first run until it skips staging or is read back,
  // so the sorter never has to stall.
  assign run_accept = run_valid && run_ready;
  assign in_page_after = run_accept ? !run_last : in_page;
  assign reserved_after = reserved
                        + RESERVE_WIDTH'(run_accept && run_index == 2'd0)
                        - RESERVE_WIDTH'(bypass_start)
                        - RESERVE_WIDTH'(released);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_ready <= 1'b0;
      in_page <= 1'b0;
      reserved <= '0;
    end else begin
      run_ready <= in_page_after || reserved_after < RESERVE_WIDTH'(SLOTS);
      in_page <= in_page_after;
      reserved <= reserved_after;
    end
  end

  // SORTER
  hsr_sorter u_sorter (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .in_valid    (run_accept),
    .in_entries  (run_entries),
    .in_index    (run_index),
    .in_last     (run_last),
    .in_count    (run_count),
    .in_key      (run_key),
    .out_valid   (sorted_valid),
    .out_entries (sorted_entries),
    .out_index   (sorted_index),
    .out_last    (sorted_last),
    .out_count   (sorted_count),
    .out_key     (sorted_key)
  );

  // ROUTE
  // A page goes straight to the merge only when nothing is queued ahead of it.
  assign bypass_start = sorted_valid && sorted_index == 2'd0 && next_free && staging_empty;
  assign bypass_valid = sorted_valid && (sorted_index == 2'd0 ? bypass_start : bypass_page);
  assign stage_valid = sorted_valid && !bypass_valid;
  assign fetch = next_free && head_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_page <= 1'b0;
    end else if (sorted_valid && sorted_index == 2'd0) begin
      bypass_page <= bypass_start;
    end
  end

  // STAGING
  hsr_staging u_staging (
    .clk             (clk),
    .rst_n           (rst_n),
    .write_valid     (stage_valid),
    .write_entries   (sorted_entries),
    .write_index     (sorted_index),
    .write_last      (sorted_last),
    .write_count     (sorted_count),
    .write_key       (sorted_key),
    .empty           (staging_empty),
    .head_ready      (head_ready),
    .head_key        (head_key),
    .head_count      (head_count),
    .fetch           (fetch),
    .released        (released),
    .fill_even_valid (fill_even_valid),
    .fill_even_high  (fill_even_high),
    .fill_odd_valid  (fill_odd_valid),
    .fill_odd_high   (fill_odd_high),
    .mbist_mode      (mbist_mode),
    .bist_ce         (staging_bist_ce),
    .bist_we         (staging_bist_we),
    .bist_addr       (staging_bist_addr),
    .bist_wdata      (staging_bist_wdata),
    .staging_rdata0  (staging_rdata0),
    .staging_rdata1  (staging_rdata1)
  );

  // MERGE
  hsr_merge u_merge (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .bypass_valid      (bypass_valid),
    .bypass_entries    (sorted_entries),
    .bypass_index      (sorted_index),
    .bypass_count      (sorted_count),
    .bypass_key        (sorted_key),
    .fetch             (fetch),
    .fetch_count       (head_count),
    .fetch_key         (head_key),
    .fill_even_valid   (fill_even_valid),
    .fill_even_high    (fill_even_high),
    .fill_even_entries (staging_rdata0),
    .fill_odd_valid    (fill_odd_valid),
    .fill_odd_high     (fill_odd_high),
    .fill_odd_entries  (staging_rdata1),
    .next_free         (next_free),
    .beats_free        (beats_free),
    .load              (load),
    .load_beats        (load_beats),
    .announce          (announce),
    .announce_last     (announce_last),
    .hit_valid         (hit_valid),
    .hit_entry         (hit_entry),
    .hit_key           (hit_key),
    .hit_last          (hit_last)
  );

  // EGRESS BUFFER
  hsr_egress_buffer u_egress (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .hit_valid         (hit_valid),
    .hit_entry         (hit_entry),
    .hit_key           (hit_key),
    .hit_last          (hit_last),
    .reserve           (load),
    .reserve_beats     (load_beats),
    .beats_free        (beats_free),
    .announce          (announce),
    .announce_last     (announce_last),
    .egress_pull       (egress_pull),
    .egress_pull_port  (egress_pull_port),
    .egress_avail      (egress_avail),
    .egress_avail_last (egress_avail_last),
    .egress_beat_valid (egress_beat_valid),
    .egress_beat_port  (egress_beat_port),
    .egress_beat_data  (egress_beat_data),
    .egress_beat_key   (egress_beat_key),
    .egress_beat_mask  (egress_beat_mask),
    .egress_beat_last  (egress_beat_last)
  );

endmodule
