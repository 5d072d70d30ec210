// Top level of the Waverly-HSR hit shader reordering unit.
module hsr_top
  import hsr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   hit0_valid,
  output logic                   hit0_ready,
  input  logic [47:0]            hit0_data,
  input  logic                   hit1_valid,
  output logic                   hit1_ready,
  input  logic [47:0]            hit1_data,
  input  logic                   hit2_valid,
  output logic                   hit2_ready,
  input  logic [47:0]            hit2_data,
  input  logic                   hit3_valid,
  output logic                   hit3_ready,
  input  logic [47:0]            hit3_data,

  output logic                   warp0_valid,
  input  logic                   warp0_ready,
  output logic [127:0]           warp0_data,
  output logic [15:0]            warp0_key,
  output logic [3:0]             warp0_mask,
  output logic                   warp0_last,
  output logic                   warp1_valid,
  input  logic                   warp1_ready,
  output logic [127:0]           warp1_data,
  output logic [15:0]            warp1_key,
  output logic [3:0]             warp1_mask,
  output logic                   warp1_last,

  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic                   reg_req,
  output logic                   reg_ack,
  input  logic                   reg_write,
  input  logic [3:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic [31:0]            reg_rdata,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                   mbist_mode,
  input  logic                   mbist_start,
  output logic                   mbist_done,
  output logic                   mbist_fail
);

  localparam int PAYLOAD_WIDTH = 1 + ENTRIES_PER_ROW + KEY_WIDTH + BEAT_WIDTH;

  // RESET AND MODES
  logic core_rst_n;
  logic mbist_mode_q;
  logic [3:0] column_rst_n;
  logic [PARTITIONS-1:0] partition_rst_n;
  logic [PARTITIONS-1:0] reset_done;
  logic all_reset_done;

  hsr_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  // REGISTER BLOCK
  logic [KEY_WIDTH-1:0] hash_seed;
  logic [15:0] flush_timeout;
  logic flush_request;
  logic flush_pending;
  logic [2:0] hits_taken;
  logic [WARP_PORTS-1:0] warp_sent;
  logic [1:0] warps_sent;

  assign warps_sent = {warp_sent[0] && warp_sent[1], warp_sent[0] ^ warp_sent[1]};

  hsr_register_block u_register_block (
    .reg_clk             (reg_clk),
    .reg_rst_n           (reg_rst_n),
    .test_mode           (test_mode),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .hash_seed           (hash_seed),
    .flush_timeout       (flush_timeout),
    .flush_request       (flush_request),
    .flush_pending       (flush_pending),
    .partition_reset_done(reset_done),
    .all_reset_done      (all_reset_done),
    .mbist_done          (mbist_done),
    .mbist_fail          (mbist_fail),
    .hits_taken          (hits_taken),
    .warps_sent          (warps_sent)
  );

  // BIST CONTROL
  logic partition_mbist_start_all;
  logic [PARTITIONS-1:0] mbist_done_return;
  logic [PARTITIONS-1:0] mbist_fail_return;

  hsr_mbist_control u_mbist_control (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .mbist_mode           (mbist_mode_q),
    .mbist_start          (mbist_start),
    .partition_mbist_start(partition_mbist_start_all),
    .partition_mbist_done (mbist_done_return),
    .partition_mbist_fail (mbist_fail_return),
    .mbist_done           (mbist_done),
    .mbist_fail           (mbist_fail)
  );

  // HIT INGRESS
  logic [HIT_PORTS-1:0] hit_valid;
  logic [HIT_PORTS-1:0] hit_ready;
  logic [HIT_PORTS-1:0][HIT_WIDTH-1:0] hit_data;
  logic [HIT_PORTS-1:0] head_pop;
  logic [HIT_PORTS-1:0] head_valid;
  logic [HIT_PORTS-1:0][HIT_WIDTH-1:0] head_data;
  logic [HIT_PORTS-1:0][2:0] head_key_hash;
  logic ingress_empty;
  logic flush_hold;
  logic flush_issue;

  assign hit_valid = {hit3_valid, hit2_valid, hit1_valid, hit0_valid};
  assign hit_data = {hit3_data, hit2_data, hit1_data, hit0_data};
  assign {hit3_ready, hit2_ready, hit1_ready, hit0_ready} = hit_ready;

  hsr_hit_ingress u_hit_ingress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .enable       (all_reset_done && !mbist_mode_q && !flush_hold),
    .hit_valid    (hit_valid),
    .hit_ready    (hit_ready),
    .hit_data     (hit_data),
    .head_pop     (head_pop),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_key_hash(head_key_hash),
    .empty        (ingress_empty),
    .hits_taken   (hits_taken)
  );

  hsr_flush_control u_flush_control (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .flush_request(flush_request),
    .ingress_empty(ingress_empty),
    .hold         (flush_hold),
    .config_flush (flush_issue),
    .flush_pending(flush_pending)
  );

  // ALLOCATOR
  logic [PARTITIONS-1:0][1:0] credit_return;
  logic [HIT_PORTS-1:0] lane_valid;
  logic [HIT_PORTS-1:0][2:0] lane_partition;
  logic [HIT_PORTS-1:0][HIT_WIDTH-1:0] lane_data;

  hsr_allocator u_allocator (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .hash_seed     (hash_seed),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_key_hash (head_key_hash),
    .head_pop      (head_pop),
    .credit_return (credit_return),
    .lane_valid    (lane_valid),
    .lane_partition(lane_partition),
    .lane_data     (lane_data)
  );

  // SPINE INGRESS
  logic [PARTITIONS-1:0][HIT_PORTS-1:0] ingress_valid;
  logic [PARTITIONS-1:0][HIT_PORTS-1:0][HIT_WIDTH-1:0] ingress_data;
  logic [PARTITIONS-1:0] config_flush;
  logic [PARTITIONS-1:0][15:0] config_timeout;

  hsr_spine_ingress u_spine_ingress (
    .clk            (clk),
    .test_mode      (test_mode),
    .column_rst_n   (column_rst_n),
    .partition_rst_n(partition_rst_n),
    .lane_valid     (lane_valid),
    .lane_partition (lane_partition),
    .lane_data      (lane_data),
    .flush          (flush_issue),
    .timeout        (flush_timeout),
    .ingress_valid  (ingress_valid),
    .ingress_data   (ingress_data),
    .config_flush   (config_flush),
    .config_timeout (config_timeout)
  );

  // SPINE CONTROL
  logic [PARTITIONS-1:0] partition_reset_done;
  logic [PARTITIONS-1:0][1:0] partition_credit;
  logic [PARTITIONS-1:0] partition_avail;
  logic [PARTITIONS-1:0] partition_avail_last;
  logic [PARTITIONS-1:0] partition_pull;
  logic [PARTITIONS-1:0] partition_pull_port;
  logic [PARTITIONS-1:0] partition_mbist_mode;
  logic [PARTITIONS-1:0] partition_mbist_start;
  logic [PARTITIONS-1:0] partition_mbist_done;
  logic [PARTITIONS-1:0] partition_mbist_fail;
  logic [PARTITIONS-1:0] pull;
  logic [PARTITIONS-1:0] pull_port;
  logic [PARTITIONS-1:0] avail;
  logic [PARTITIONS-1:0] avail_last;

  hsr_spine_control u_spine_control (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .mbist_mode_pin       (mbist_mode),
    .mbist_mode           (mbist_mode_q),
    .column_rst_n         (column_rst_n),
    .partition_rst_n      (partition_rst_n),
    .mbist_start          (partition_mbist_start_all),
    .partition_mbist_mode (partition_mbist_mode),
    .partition_mbist_start(partition_mbist_start),
    .pull                 (pull),
    .pull_port            (pull_port),
    .partition_pull       (partition_pull),
    .partition_pull_port  (partition_pull_port),
    .partition_reset_done (partition_reset_done),
    .partition_credit     (partition_credit),
    .partition_avail      (partition_avail),
    .partition_avail_last (partition_avail_last),
    .partition_mbist_done (partition_mbist_done),
    .partition_mbist_fail (partition_mbist_fail),
    .reset_done           (reset_done),
    .all_reset_done       (all_reset_done),
    .credit_return        (credit_return),
    .avail                (avail),
    .avail_last           (avail_last),
    .mbist_done           (mbist_done_return),
    .mbist_fail           (mbist_fail_return)
  );

  // WARP ARBITER
  logic [WARP_PORTS-1:0] room;
  logic [WARP_PORTS-1:0][3:0] places;
  logic [WARP_PORTS-1:0] transfer;
  logic [WARP_PORTS-1:0] pull_issued;

  hsr_warp_arbiter u_warp_arbiter (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .enable     (!mbist_mode_q),
    .avail      (avail),
    .avail_last (avail_last),
    .room       (room),
    .places     (places),
    .transfer   (transfer),
    .pull       (pull),
    .pull_port  (pull_port),
    .pull_issued(pull_issued)
  );

  // SPINE EGRESS
  logic [PARTITIONS-1:0] beat_valid;
  logic [PARTITIONS-1:0] beat_port;
  logic [PARTITIONS-1:0][BEAT_WIDTH-1:0] beat_data;
  logic [PARTITIONS-1:0][KEY_WIDTH-1:0] beat_key;
  logic [PARTITIONS-1:0][ENTRIES_PER_ROW-1:0] beat_mask;
  logic [PARTITIONS-1:0] beat_last;
  logic [PARTITIONS-1:0][PAYLOAD_WIDTH-1:0] beat_payload;
  logic [WARP_PORTS-1:0] port_valid;
  logic [WARP_PORTS-1:0][PAYLOAD_WIDTH-1:0] port_payload;

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : gen_payload
    assign beat_payload[partition] = {beat_last[partition], beat_mask[partition], beat_key[partition], beat_data[partition]};
  end

  hsr_spine_egress #(.PAYLOAD_WIDTH(PAYLOAD_WIDTH)) u_spine_egress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .column_rst_n(column_rst_n),
    .beat_valid  (beat_valid),
    .beat_port   (beat_port),
    .beat_payload(beat_payload),
    .port_valid  (port_valid),
    .port_payload(port_payload)
  );

  // WARP PORTS
  hsr_egress_skid #(.PAYLOAD_WIDTH(PAYLOAD_WIDTH)) u_egress_skid_0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .clear       (mbist_mode_q),
    .beat_valid  (port_valid[0]),
    .beat_payload(port_payload[0]),
    .pull_issued (pull_issued[0]),
    .room        (room[0]),
    .places      (places[0]),
    .transfer    (transfer[0]),
    .warp_valid  (warp0_valid),
    .warp_ready  (warp0_ready),
    .warp_data   (warp0_data),
    .warp_key    (warp0_key),
    .warp_mask   (warp0_mask),
    .warp_last   (warp0_last),
    .warp_sent   (warp_sent[0])
  );

  hsr_egress_skid #(.PAYLOAD_WIDTH(PAYLOAD_WIDTH)) u_egress_skid_1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .clear       (mbist_mode_q),
    .beat_valid  (port_valid[1]),
    .beat_payload(port_payload[1]),
    .pull_issued (pull_issued[1]),
    .room        (room[1]),
    .places      (places[1]),
    .transfer    (transfer[1]),
    .warp_valid  (warp1_valid),
    .warp_ready  (warp1_ready),
    .warp_data   (warp1_data),
    .warp_key    (warp1_key),
    .warp_mask   (warp1_mask),
    .warp_last   (warp1_last),
    .warp_sent   (warp_sent[1])
  );

  // PARTITIONS
  // North row 0 to 3 and south row 4 to 7, west to east. Scan chains are not stitched yet.
  hsr_partition u_partition_0 (
    .clk              (clk),
    .rst_n            (partition_rst_n[0]),
    .reset_done       (partition_reset_done[0]),
    .ingress0_valid   (ingress_valid[0][0]),
    .ingress0_data    (ingress_data[0][0]),
    .ingress1_valid   (ingress_valid[0][1]),
    .ingress1_data    (ingress_data[0][1]),
    .ingress2_valid   (ingress_valid[0][2]),
    .ingress2_data    (ingress_data[0][2]),
    .ingress3_valid   (ingress_valid[0][3]),
    .ingress3_data    (ingress_data[0][3]),
    .ingress_credit   (partition_credit[0]),
    .egress_avail     (partition_avail[0]),
    .egress_avail_last(partition_avail_last[0]),
    .egress_pull      (partition_pull[0]),
    .egress_pull_port (partition_pull_port[0]),
    .egress_beat_valid(beat_valid[0]),
    .egress_beat_port (beat_port[0]),
    .egress_beat_data (beat_data[0]),
    .egress_beat_key  (beat_key[0]),
    .egress_beat_mask (beat_mask[0]),
    .egress_beat_last (beat_last[0]),
    .config_timeout   (config_timeout[0]),
    .config_flush     (config_flush[0]),
    .mbist_mode       (partition_mbist_mode[0]),
    .mbist_start      (partition_mbist_start[0]),
    .mbist_done       (partition_mbist_done[0]),
    .mbist_fail       (partition_mbist_fail[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[0 * PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out         (scan_out[0 * PARTITION_CHAINS +: PARTITION_CHAINS])
  );

  hsr_partition u_partition_1 (
    .clk              (clk),
    .rst_n            (partition_rst_n[1]),
    .reset_done       (partition_reset_done[1]),
    .ingress0_valid   (ingress_valid[1][0]),
    .ingress0_data    (ingress_data[1][0]),
    .ingress1_valid   (ingress_valid[1][1]),
    .ingress1_data    (ingress_data[1][1]),
    .ingress2_valid   (ingress_valid[1][2]),
    .ingress2_data    (ingress_data[1][2]),
    .ingress3_valid   (ingress_valid[1][3]),
    .ingress3_data    (ingress_data[1][3]),
    .ingress_credit   (partition_credit[1]),
    .egress_avail     (partition_avail[1]),
    .egress_avail_last(partition_avail_last[1]),
    .egress_pull      (partition_pull[1]),
    .egress_pull_port (partition_pull_port[1]),
    .egress_beat_valid(beat_valid[1]),
    .egress_beat_port (beat_port[1]),
    .egress_beat_data (beat_data[1]),
    .egress_beat_key  (beat_key[1]),
    .egress_beat_mask (beat_mask[1]),
    .egress_beat_last (beat_last[1]),
    .config_timeout   (config_timeout[1]),
    .config_flush     (config_flush[1]),
    .mbist_mode       (partition_mbist_mode[1]),
    .mbist_start      (partition_mbist_start[1]),
    .mbist_done       (partition_mbist_done[1]),
    .mbist_fail       (partition_mbist_fail[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[1 * PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out         (scan_out[1 * PARTITION_CHAINS +: PARTITION_CHAINS])
  );

  hsr_partition u_partition_2 (
    .clk              (clk),
    .rst_n            (partition_rst_n[2]),
    .reset_done       (partition_reset_done[2]),
    .ingress0_valid   (ingress_valid[2][0]),
    .ingress0_data    (ingress_data[2][0]),
    .ingress1_valid   (ingress_valid[2][1]),
    .ingress1_data    (ingress_data[2][1]),
    .ingress2_valid   (ingress_valid[2][2]),
    .ingress2_data    (ingress_data[2][2]),
    .ingress3_valid   (ingress_valid[2][3]),
    .ingress3_data    (ingress_data[2][3]),
    .ingress_credit   (partition_credit[2]),
    .egress_avail     (partition_avail[2]),
    .egress_avail_last(partition_avail_last[2]),
    .egress_pull      (partition_pull[2]),
    .egress_pull_port (partition_pull_port[2]),
    .egress_beat_valid(beat_valid[2]),
    .egress_beat_port (beat_port[2]),
    .egress_beat_data (beat_data[2]),
    .egress_beat_key  (beat_key[2]),
    .egress_beat_mask (beat_mask[2]),
    .egress_beat_last (beat_last[2]),
    .config_timeout   (config_timeout[2]),
    .config_flush     (config_flush[2]),
    .mbist_mode       (partition_mbist_mode[2]),
    .mbist_start      (partition_mbist_start[2]),
    .mbist_done       (partition_mbist_done[2]),
    .mbist_fail       (partition_mbist_fail[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[2 * PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out         (scan_out[2 * PARTITION_CHAINS +: PARTITION_CHAINS])
  );

  hsr_partition u_partition_3 (
    .clk              (clk),
    .rst_n            (partition_rst_n[3]),
    .reset_done       (partition_reset_done[3]),
    .ingress0_valid   (ingress_valid[3][0]),
    .ingress0_data    (ingress_data[3][0]),
    .ingress1_valid   (ingress_valid[3][1]),
    .ingress1_data    (ingress_data[3][1]),
    .ingress2_valid   (ingress_valid[3][2]),
    .ingress2_data    (ingress_data[3][2]),
    .ingress3_valid   (ingress_valid[3][3]),
    .ingress3_data    (ingress_data[3][3]),
    .ingress_credit   (partition_credit[3]),
    .egress_avail     (partition_avail[3]),
    .egress_avail_last(partition_avail_last[3]),
    .egress_pull      (partition_pull[3]),
    .egress_pull_port (partition_pull_port[3]),
    .egress_beat_valid(beat_valid[3]),
    .egress_beat_port (beat_port[3]),
    .egress_beat_data (beat_data[3]),
    .egress_beat_key  (beat_key[3]),
    .egress_beat_mask (beat_mask[3]),
    .egress_beat_last (beat_last[3]),
    .config_timeout   (config_timeout[3]),
    .config_flush     (config_flush[3]),
    .mbist_mode       (partition_mbist_mode[3]),
    .mbist_start      (partition_mbist_start[3]),
    .mbist_done       (partition_mbist_done[3]),
    .mbist_fail       (partition_mbist_fail[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3 * PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out         (scan_out[3 * PARTITION_CHAINS +: PARTITION_CHAINS])
  );

  hsr_partition u_partition_4 (
    .clk              (clk),
    .rst_n            (partition_rst_n[4]),
    .reset_done       (partition_reset_done[4]),
    .ingress0_valid   (ingress_valid[4][0]),
    .ingress0_data    (ingress_data[4][0]),
    .ingress1_valid   (ingress_valid[4][1]),
    .ingress1_data    (ingress_data[4][1]),
    .ingress2_valid   (ingress_valid[4][2]),
    .ingress2_data    (ingress_data[4][2]),
    .ingress3_valid   (ingress_valid[4][3]),
    .ingress3_data    (ingress_data[4][3]),
    .ingress_credit   (partition_credit[4]),
    .egress_avail     (partition_avail[4]),
    .egress_avail_last(partition_avail_last[4]),
    .egress_pull      (partition_pull[4]),
    .egress_pull_port (partition_pull_port[4]),
    .egress_beat_valid(beat_valid[4]),
    .egress_beat_port (beat_port[4]),
    .egress_beat_data (beat_data[4]),
    .egress_beat_key  (beat_key[4]),
    .egress_beat_mask (beat_mask[4]),
    .egress_beat_last (beat_last[4]),
    .config_timeout   (config_timeout[4]),
    .config_flush     (config_flush[4]),
    .mbist_mode       (partition_mbist_mode[4]),
    .mbist_start      (partition_mbist_start[4]),
    .mbist_done       (partition_mbist_done[4]),
    .mbist_fail       (partition_mbist_fail[4]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[4 * PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out         (scan_out[4 * PARTITION_CHAINS +: PARTITION_CHAINS])
  );

  hsr_partition u_partition_5 (
    .clk              (clk),
    .rst_n            (partition_rst_n[5]),
    .reset_done       (partition_reset_done[5]),
    .ingress0_valid   (ingress_valid[5][0]),
    .ingress0_data    (ingress_data[5][0]),
    .ingress1_valid   (ingress_valid[5][1]),
    .ingress1_data    (ingress_data[5][1]),
    .ingress2_valid   (ingress_valid[5][2]),
    .ingress2_data    (ingress_data[5][2]),
    .ingress3_valid   (ingress_valid[5][3]),
    .ingress3_data    (ingress_data[5][3]),
    .ingress_credit   (partition_credit[5]),
    .egress_avail     (partition_avail[5]),
    .egress_avail_last(partition_avail_last[5]),
    .egress_pull      (partition_pull[5]),
    .egress_pull_port (partition_pull_port[5]),
    .egress_beat_valid(beat_valid[5]),
    .egress_beat_port (beat_port[5]),
    .egress_beat_data (beat_data[5]),
    .egress_beat_key  (beat_key[5]),
    .egress_beat_mask (beat_mask[5]),
    .egress_beat_last (beat_last[5]),
    .config_timeout   (config_timeout[5]),
    .config_flush     (config_flush[5]),
    .mbist_mode       (partition_mbist_mode[5]),
    .mbist_start      (partition_mbist_start[5]),
    .mbist_done       (partition_mbist_done[5]),
    .mbist_fail       (partition_mbist_fail[5]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[5 * PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out         (scan_out[5 * PARTITION_CHAINS +: PARTITION_CHAINS])
  );

  hsr_partition u_partition_6 (
    .clk              (clk),
    .rst_n            (partition_rst_n[6]),
    .reset_done       (partition_reset_done[6]),
    .ingress0_valid   (ingress_valid[6][0]),
    .ingress0_data    (ingress_data[6][0]),
    .ingress1_valid   (ingress_valid[6][1]),
    .ingress1_data    (ingress_data[6][1]),
    .ingress2_valid   (ingress_valid[6][2]),
    .ingress2_data    (ingress_data[6][2]),
    .ingress3_valid   (ingress_valid[6][3]),
    .ingress3_data    (ingress_data[6][3]),
    .ingress_credit   (partition_credit[6]),
    .egress_avail     (partition_avail[6]),
    .egress_avail_last(partition_avail_last[6]),
    .egress_pull      (partition_pull[6]),
    .egress_pull_port (partition_pull_port[6]),
    .egress_beat_valid(beat_valid[6]),
    .egress_beat_port (beat_port[6]),
    .egress_beat_data (beat_data[6]),
    .egress_beat_key  (beat_key[6]),
    .egress_beat_mask (beat_mask[6]),
    .egress_beat_last (beat_last[6]),
    .config_timeout   (config_timeout[6]),
    .config_flush     (config_flush[6]),
    .mbist_mode       (partition_mbist_mode[6]),
    .mbist_start      (partition_mbist_start[6]),
    .mbist_done       (partition_mbist_done[6]),
    .mbist_fail       (partition_mbist_fail[6]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[6 * PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out         (scan_out[6 * PARTITION_CHAINS +: PARTITION_CHAINS])
  );

  hsr_partition u_partition_7 (
    .clk              (clk),
    .rst_n            (partition_rst_n[7]),
    .reset_done       (partition_reset_done[7]),
    .ingress0_valid   (ingress_valid[7][0]),
    .ingress0_data    (ingress_data[7][0]),
    .ingress1_valid   (ingress_valid[7][1]),
    .ingress1_data    (ingress_data[7][1]),
    .ingress2_valid   (ingress_valid[7][2]),
    .ingress2_data    (ingress_data[7][2]),
    .ingress3_valid   (ingress_valid[7][3]),
    .ingress3_data    (ingress_data[7][3]),
    .ingress_credit   (partition_credit[7]),
    .egress_avail     (partition_avail[7]),
    .egress_avail_last(partition_avail_last[7]),
    .egress_pull      (partition_pull[7]),
    .egress_pull_port (partition_pull_port[7]),
    .egress_beat_valid(beat_valid[7]),
    .egress_beat_port (beat_port[7]),
    .egress_beat_data (beat_data[7]),
    .egress_beat_key  (beat_key[7]),
    .egress_beat_mask (beat_mask[7]),
    .egress_beat_last (beat_last[7]),
    .config_timeout   (config_timeout[7]),
    .config_flush     (config_flush[7]),
    .mbist_mode       (partition_mbist_mode[7]),
    .mbist_start      (partition_mbist_start[7]),
    .mbist_done       (partition_mbist_done[7]),
    .mbist_fail       (partition_mbist_fail[7]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7 * PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out         (scan_out[7 * PARTITION_CHAINS +: PARTITION_CHAINS])
  );

endmodule
