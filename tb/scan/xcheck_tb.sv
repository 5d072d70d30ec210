module xcheck_tb;

  localparam int RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 600;
  localparam logic [15:0] PAGE_KEY = 16'h0123;
  localparam logic [15:0] FLUSH_KEY = 16'h0456;
  localparam int PAGE_HITS = 32;
  localparam int FLUSH_HITS = 5;
  localparam logic [3:0] FLUSH_ADDRESS = 4'h2;
  localparam logic [3:0] STATUS_ADDRESS = 4'h3;
  localparam int WATCHDOG_NS = 5000;

  // CLOCKS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial forever #0.5 clk = ~clk;

  // Offset so that the two clocks never share an edge
  initial begin
    #3.3;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // DUT
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [3:0] hit_valid = '0;
  logic [3:0] hit_ready;
  logic [47:0] hit_data [4] = '{default: '0};
  logic [1:0] warp_valid;
  logic [1:0] warp_ready = '1;
  logic [127:0] warp_data [2];
  logic [15:0] warp_key [2];
  logic [3:0] warp_mask [2];
  logic [1:0] warp_last;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [3:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic mbist_done;
  logic mbist_fail;

  hsr_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hit0_valid  (hit_valid[0]),
    .hit0_ready  (hit_ready[0]),
    .hit0_data   (hit_data[0]),
    .hit1_valid  (hit_valid[1]),
    .hit1_ready  (hit_ready[1]),
    .hit1_data   (hit_data[1]),
    .hit2_valid  (hit_valid[2]),
    .hit2_ready  (hit_ready[2]),
    .hit2_data   (hit_data[2]),
    .hit3_valid  (hit_valid[3]),
    .hit3_ready  (hit_ready[3]),
    .hit3_data   (hit_data[3]),
    .warp0_valid (warp_valid[0]),
    .warp0_ready (warp_ready[0]),
    .warp0_data  (warp_data[0]),
    .warp0_key   (warp_key[0]),
    .warp0_mask  (warp_mask[0]),
    .warp0_last  (warp_last[0]),
    .warp1_valid (warp_valid[1]),
    .warp1_ready (warp_ready[1]),
    .warp1_data  (warp_data[1]),
    .warp1_key   (warp_key[1]),
    .warp1_mask  (warp_mask[1]),
    .warp1_last  (warp_last[1]),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (),
    .mbist_mode  (1'b0),
    .mbist_start (1'b0),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // RESULTS
  int core_cycle = 0;           // clk cycles since rst_n rose
  bit core_checking = 1'b0;
  bit register_checking = 1'b0;
  int unknown_count = 0;
  int data_unknown_count = 0;
  int beats = 0;
  int register_transfers = 0;
  string reported [$];

  function automatic void report_unknown(string name, bit is_data);
    if (is_data) data_unknown_count++;
    else unknown_count++;
    foreach (reported[index]) begin
      if (reported[index] == name) return;
    end
    reported.push_back(name);
    $display("X %s unknown at clk cycle %0d after rst_n rose (%0t)", name, core_cycle, $time);
  endfunction

  // CORE-SIDE OUTPUTS
  always @(negedge clk) begin
    if (core_checking) begin
      core_cycle++;
      for (int port = 0; port < 4; port++) begin
        if ($isunknown(hit_ready[port])) report_unknown($sformatf("hit%0d_ready", port), 1'b0);
      end
      for (int port = 0; port < 2; port++) begin
        if ($isunknown(warp_valid[port])) report_unknown($sformatf("warp%0d_valid", port), 1'b0);
        if ($isunknown(warp_last[port])) report_unknown($sformatf("warp%0d_last", port), 1'b0);
        if (warp_valid[port] === 1'b1) begin
          beats++;
          if ($isunknown(warp_data[port])) report_unknown($sformatf("warp%0d_data", port), 1'b1);
          if ($isunknown(warp_key[port])) report_unknown($sformatf("warp%0d_key", port), 1'b1);
          if ($isunknown(warp_mask[port])) report_unknown($sformatf("warp%0d_mask", port), 1'b1);
        end
      end
      if ($isunknown(mbist_done)) report_unknown("mbist_done", 1'b0);
      if ($isunknown(mbist_fail)) report_unknown("mbist_fail", 1'b0);
    end
  end

  // REGISTER-SIDE OUTPUTS
  always @(negedge reg_clk) begin
    if (register_checking) begin
      if ($isunknown(reg_ack)) report_unknown("reg_ack", 1'b0);
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) report_unknown("reg_rdata", 1'b1);
    end
  end

  // STIMULUS
  task automatic offer_hits(logic [15:0] key, int count);
    int taken = 0;
    while (taken < count) begin
      hit_data[0] = {20'(taken + 1), key, 12'(count - taken)};
      hit_valid[0] = 1'b1;
      @(posedge clk);
      if (hit_ready[0] === 1'b1) taken++;
      @(negedge clk);
    end
    hit_valid[0] = 1'b0;
  endtask

  task automatic register_access(logic write, logic [3:0] address, logic [31:0] data);
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    for (int wait_cycle = 0; wait_cycle < 64 && reg_ack !== 1'b1; wait_cycle++) @(negedge reg_clk);
    if (reg_ack === 1'b1) register_transfers++;
    reg_req = 1'b0;
    for (int wait_cycle = 0; wait_cycle < 64 && reg_ack !== 1'b0; wait_cycle++) @(negedge reg_clk);
  endtask

  // The hit ports may never become ready, so the run has a time limit.
  initial begin
    #(WATCHDOG_NS * 1ns);
    $display("XCHECK FAIL: no summary after %0d ns", WATCHDOG_NS);
    $fatal(1, "watchdog");
  end

  initial begin
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_checking = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        @(posedge reg_clk);
        register_checking = 1'b1;
      end
    join

    // A full page leaves on its own, and a short one with the flush.
    fork
      begin
        offer_hits(PAGE_KEY, PAGE_HITS);
        offer_hits(FLUSH_KEY, FLUSH_HITS);
      end
      begin
        register_access(1'b0, STATUS_ADDRESS, '0);
      end
    join
    register_access(1'b1, FLUSH_ADDRESS, 32'd1);

    while (core_cycle < CHECK_CYCLES) @(negedge clk);

    $display("XCHECK %0d clk cycles checked, %0d warp beats, %0d register transfers",
             core_cycle, beats, register_transfers);
    if (beats == 0) begin
      $display("XCHECK no warp beat was seen, so the data outputs went unchecked");
    end
    if (unknown_count == 0 && data_unknown_count == 0 && beats > 0 && register_transfers == 2) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown control samples, %0d unknown data samples",
               unknown_count, data_unknown_count);
      $error("unknown outputs after reset");
    end
    $finish;
  end

endmodule
