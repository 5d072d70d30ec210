// Bucket partition of Waverly-HSR, hardened and placed eight times.
module hsr_partition
  import hsr_pkg::*;
#(
  parameter int BUCKETS = 12
) (
  input  logic                        clk,
  input  logic                        rst_n,
  output logic                        reset_done,

  input  logic                        ingress0_valid,
  input  logic [HIT_WIDTH-1:0]        ingress0_data,
  input  logic                        ingress1_valid,
  input  logic [HIT_WIDTH-1:0]        ingress1_data,
  input  logic                        ingress2_valid,
  input  logic [HIT_WIDTH-1:0]        ingress2_data,
  input  logic                        ingress3_valid,
  input  logic [HIT_WIDTH-1:0]        ingress3_data,
  output logic [1:0]                  ingress_credit,

  output logic                        egress_avail,
  output logic                        egress_avail_last,
  input  logic                        egress_pull,
  input  logic                        egress_pull_port,
  output logic                        egress_beat_valid,
  output logic                        egress_beat_port,
  output logic [BEAT_WIDTH-1:0]       egress_beat_data,
  output logic [KEY_WIDTH-1:0]        egress_beat_key,
  output logic [3:0]                  egress_beat_mask,
  output logic                        egress_beat_last,

  input  logic [15:0]                 config_timeout,
  input  logic                        config_flush,

  input  logic                        mbist_mode,
  input  logic                        mbist_start,
  output logic                        mbist_done,
  output logic                        mbist_fail,

  // The scan chains are stitched in the layout, so scan_en and scan_in have no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PARTITION_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PARTITION_CHAINS-1:0] scan_out
);

  localparam int PAGE_QUEUE_DEPTH = 16;

  // RESET
  // The reset arrives registered from the top and is registered once more here, so
  // that every unit sees it one cycle after the pin and reset_done one cycle later.
  // The stage clears as soon as the pin falls, so that from any power-up state the
  // units are held in reset at the first clock edge after the top's reset asserts.
  logic reset_n;

  hsr_reset_stage u_reset_stage (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_n_out(reset_n)
  );

  always_ff @(posedge clk) begin
    reset_done <= rst_n & reset_n;
  end

  // INPUT REGISTERS
  logic [HIT_PORTS-1:0]                lane_valid;
  logic [HIT_PORTS-1:0][HIT_WIDTH-1:0] lane_data;
  logic                                flush;
  logic [15:0]                         timeout;
  logic                                pull;
  logic                                pull_port;
  logic                                bist_mode;
  logic                                bist_start;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid <= '0;
      lane_data <= '0;
      flush <= 1'b0;
      timeout <= FLUSH_TIMEOUT_RESET;
      pull <= 1'b0;
      pull_port <= 1'b0;
      bist_mode <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      lane_valid <= {ingress3_valid, ingress2_valid, ingress1_valid, ingress0_valid};
      lane_data <= {ingress3_data, ingress2_data, ingress1_data, ingress0_data};
      flush <= config_flush;
      timeout <= config_timeout;
      pull <= egress_pull;
      pull_port <= egress_pull_port;
      bist_mode <= mbist_mode;
      bist_start <= mbist_start;
    end
  end

  // test_mode is static and reaches the clock gates unregistered, because a register
  // for it would sit in a scan chain and could close the gates during shift.

  // INGRESS FIFO
  logic [1:0]                  head_valid;
  logic [1:0][KEY_WIDTH-1:0]   head_key;
  logic [1:0][ENTRY_WIDTH-1:0] head_entry;
  logic [1:0]                  head_flush;
  logic                        flush_tail;
  logic                        flush_tail_clear;
  logic [1:0]                  pop;

  hsr_ingress_fifo u_ingress_fifo (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_mode       (test_mode),
    .lane_valid      (lane_valid),
    .lane_data       (lane_data),
    .flush           (flush),
    .flush_tail_clear(flush_tail_clear),
    .pop             (pop),
    .head_valid      (head_valid),
    .head_key        (head_key),
    .head_entry      (head_entry),
    .head_flush      (head_flush),
    .flush_tail      (flush_tail),
    .credit          (ingress_credit)
  );

  // DIRECTORY
  logic                               page_valid;
  logic [PAGE_ID_WIDTH-1:0]           page_id;
  logic                               page_take;
  logic                               row_room;
  logic                               close_room;
  logic [1:0]                         row_valid;
  logic [1:0][ROW_WIDTH-1:0]          row_data;
  logic [1:0][PAGE_ID_WIDTH-1:0]      row_page;
  logic [1:0][2:0]                    row_index;
  logic                               close_valid;
  logic [PAGE_ID_WIDTH-1:0]           close_page;
  logic [COUNT_WIDTH-1:0]             close_count;
  logic [KEY_WIDTH-1:0]               close_key;

  hsr_directory #(.BUCKETS(BUCKETS)) u_directory (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_mode       (test_mode),
    .config_timeout  (timeout),
    .head_valid      (head_valid),
    .head_key        (head_key),
    .head_entry      (head_entry),
    .head_flush      (head_flush),
    .flush_tail      (flush_tail),
    .flush_tail_clear(flush_tail_clear),
    .pop             (pop),
    .page_valid      (page_valid),
    .page_id         (page_id),
    .page_take       (page_take),
    .row_room        (row_room),
    .close_room      (close_room),
    .row_valid       (row_valid),
    .row_data        (row_data),
    .row_page        (row_page),
    .row_index       (row_index),
    .close_valid     (close_valid),
    .close_page      (close_page),
    .close_count     (close_count),
    .close_key       (close_key)
  );

  // FREE PAGES
  logic                     return_valid;
  logic [PAGE_ID_WIDTH-1:0] return_page;

  hsr_free_pages u_free_pages (
    .clk         (clk),
    .rst_n       (reset_n),
    .take        (page_take),
    .return_valid(return_valid),
    .return_page (return_page),
    .page_valid  (page_valid),
    .page_id     (page_id)
  );

  // ROW WRITER
  logic [1:0]                                read_enable;
  logic [BUCKET_SRAM_ADDR_WIDTH-1:0]         read_address;
  logic                                      write_pending;
  logic [1:0]                                sram_ce;
  logic [1:0]                                sram_we;
  logic [1:0][BUCKET_SRAM_ADDR_WIDTH-1:0]    sram_addr;
  logic [1:0][ROW_WIDTH-1:0]                 sram_wdata;
  logic [1:0][ROW_WIDTH-1:0]                 sram_rdata;

  hsr_row_writer u_row_writer (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .row_valid   (row_valid),
    .row_data    (row_data),
    .row_page    (row_page),
    .row_index   (row_index),
    .row_room    (row_room),
    .read_enable (read_enable),
    .read_address(read_address),
    .write_pending(write_pending),
    .sram_ce     (sram_ce),
    .sram_we     (sram_we),
    .sram_addr   (sram_addr),
    .sram_wdata  (sram_wdata)
  );

  // PAGE QUEUE
  logic                        issue_valid;
  logic [PAGE_ID_WIDTH-1:0]    issue_page;
  logic [COUNT_WIDTH-1:0]      issue_count;
  logic [KEY_WIDTH-1:0]        issue_key;
  logic [PAGE_QUEUE_DEPTH-1:0]  issue_slot;
  logic                        issue_next;
  logic                        rewind;
  logic [PAGE_QUEUE_DEPTH-1:0]  rewind_slot;
  logic                        retire;

  hsr_page_queue #(.DEPTH(PAGE_QUEUE_DEPTH)) u_page_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .test_mode  (test_mode),
    .push       (close_valid),
    .push_page  (close_page),
    .push_count (close_count),
    .push_key   (close_key),
    .room       (close_room),
    .issue_valid(issue_valid),
    .issue_page (issue_page),
    .issue_count(issue_count),
    .issue_key  (issue_key),
    .issue_slot (issue_slot),
    .issue_next (issue_next),
    .rewind     (rewind),
    .rewind_slot(rewind_slot),
    .retire     (retire)
  );

  // PAGE READER
  logic                   run_valid;
  logic                   run_ready;
  logic [RUN_WIDTH-1:0]   run_entries;
  logic [1:0]             run_index;
  logic                   run_last;
  logic [COUNT_WIDTH-1:0] run_count;
  logic [KEY_WIDTH-1:0]   run_key;

  hsr_page_reader #(.SLOTS(PAGE_QUEUE_DEPTH)) u_page_reader (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .issue_valid (issue_valid),
    .issue_page  (issue_page),
    .issue_count (issue_count),
    .issue_key   (issue_key),
    .issue_slot  (issue_slot),
    .issue_next  (issue_next),
    .rewind      (rewind),
    .rewind_slot (rewind_slot),
    .retire      (retire),
    .write_pending(write_pending),
    .read_enable (read_enable),
    .read_address(read_address),
    .sram_rdata0 (sram_rdata[0]),
    .sram_rdata1 (sram_rdata[1]),
    .return_valid(return_valid),
    .return_page (return_page),
    .run_valid   (run_valid),
    .run_ready   (run_ready),
    .run_entries (run_entries),
    .run_index   (run_index),
    .run_last    (run_last),
    .run_count   (run_count),
    .run_key     (run_key)
  );

  // MEMORY BIST
  logic                              bucket_bist_ce;
  logic                              bucket_bist_we;
  logic [BUCKET_SRAM_ADDR_WIDTH-1:0] bucket_bist_addr;
  logic [ROW_WIDTH-1:0]              bucket_bist_wdata;
  logic                              staging_bist_ce;
  logic                              staging_bist_we;
  logic [STAGING_SRAM_ADDR_WIDTH-1:0] staging_bist_addr;
  logic [RUN_WIDTH-1:0]              staging_bist_wdata;
  logic [RUN_WIDTH-1:0]              staging_rdata0;
  logic [RUN_WIDTH-1:0]              staging_rdata1;
  logic                              bist_done;
  logic                              bist_fail;

  hsr_mbist u_mbist (
    .clk           (clk),
    .rst_n         (reset_n),
    .mbist_mode    (bist_mode),
    .mbist_start   (bist_start),
    .mbist_done    (bist_done),
    .mbist_fail    (bist_fail),
    .bucket_ce     (bucket_bist_ce),
    .bucket_we     (bucket_bist_we),
    .bucket_addr   (bucket_bist_addr),
    .bucket_wdata  (bucket_bist_wdata),
    .bucket_rdata0 (sram_rdata[0]),
    .bucket_rdata1 (sram_rdata[1]),
    .staging_ce    (staging_bist_ce),
    .staging_we    (staging_bist_we),
    .staging_addr  (staging_bist_addr),
    .staging_wdata (staging_bist_wdata),
    .staging_rdata0(staging_rdata0),
    .staging_rdata1(staging_rdata1)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_done <= bist_done;
      mbist_fail <= bist_fail;
    end
  end

  // BUCKET SRAMS
  for (genvar sram = 0; sram < 2; sram++) begin : g_bucket_sram
    hsr_sram_bucket u_sram (
      .clk       (clk),
      .mbist_mode(bist_mode),
      .ce        (sram_ce[sram]),
      .we        (sram_we[sram]),
      .addr      (sram_addr[sram]),
      .wdata     (sram_wdata[sram]),
      .bist_ce   (bucket_bist_ce),
      .bist_we   (bucket_bist_we),
      .bist_addr (bucket_bist_addr),
      .bist_wdata(bucket_bist_wdata),
      .rdata     (sram_rdata[sram])
    );
  end

  // SORTING SIDE
  hsr_sort_merge u_sort_merge (
    .clk               (clk),
    .rst_n             (reset_n),
    .test_mode         (test_mode),
    .run_valid         (run_valid),
    .run_ready         (run_ready),
    .run_entries       (run_entries),
    .run_index         (run_index),
    .run_last          (run_last),
    .run_count         (run_count),
    .run_key           (run_key),
    .egress_pull       (pull),
    .egress_pull_port  (pull_port),
    .egress_avail      (egress_avail),
    .egress_avail_last (egress_avail_last),
    .egress_beat_valid (egress_beat_valid),
    .egress_beat_port  (egress_beat_port),
    .egress_beat_data  (egress_beat_data),
    .egress_beat_key   (egress_beat_key),
    .egress_beat_mask  (egress_beat_mask),
    .egress_beat_last  (egress_beat_last),
    .mbist_mode        (bist_mode),
    .staging_bist_ce   (staging_bist_ce),
    .staging_bist_we   (staging_bist_we),
    .staging_bist_addr (staging_bist_addr),
    .staging_bist_wdata(staging_bist_wdata),
    .staging_rdata0    (staging_rdata0),
    .staging_rdata1    (staging_rdata1)
  );

  // SCAN
  assign scan_out = '0;

endmodule
