// Register port, its crossing into the core clock, and the registers.
module hsr_register_block (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,     // bits 31:16 name no register
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        rst_n,
  output logic [15:0] hash_seed,
  output logic [15:0] flush_timeout,
  output logic        flush_request,
  input  logic        flush_pending,
  input  logic [7:0]  partition_reset_done,
  input  logic        all_reset_done,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic [2:0]  hits_taken,
  input  logic [1:0]  warps_sent
);

  import hsr_pkg::*;

  // REG_CLK SIDE
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT_ACK,
    PORT_ACKED,
    PORT_WAIT_RELEASE
  } port_state_t;

  port_state_t port_state;
  logic        port_rst_n;
  logic        req_level;        // to clk, held high until reg_req falls
  logic        req_write;
  logic [3:0]  req_addr;
  logic [15:0] req_wdata;        // no register holds more than 16 bits
  logic        ack_level;        // from clk
  logic        ack_level_synced;
  logic [31:0] core_rdata;

  hsr_reset_sync u_port_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n)
  );

  hsr_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (port_rst_n),
    .d     (ack_level),
    .q     (ack_level_synced)
  );

  // A new request waits until the core has dropped its acknowledge of the
  // previous one, which also covers a transfer abandoned by a port reset.
  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      port_state <= PORT_IDLE;
      req_level <= 1'b0;
      req_write <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (reg_req && !ack_level_synced) begin
            req_level <= 1'b1;
            req_write <= reg_write;
            req_addr <= reg_addr;
            req_wdata <= reg_wdata[15:0];
            port_state <= PORT_WAIT_ACK;
          end
        end
        PORT_WAIT_ACK: begin
          if (ack_level_synced) begin
            reg_rdata <= core_rdata;
            reg_ack <= 1'b1;
            port_state <= PORT_ACKED;
          end
        end
        PORT_ACKED: begin
          if (!reg_req) begin
            req_level <= 1'b0;
            port_state <= PORT_WAIT_RELEASE;
          end
        end
        default: begin
          if (!ack_level_synced) begin
            reg_ack <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // CLK SIDE
  // req_write, req_addr and req_wdata are stable while req_level is high, and
  // core_rdata is stable while ack_level is high, so the synchronized levels
  // qualify the buses without synchronizers of their own.
  logic        req_level_synced;
  logic        access;
  logic [31:0] read_value;
  logic [31:0] hit_count;
  logic [31:0] warp_count;

  hsr_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_level),
    .q     (req_level_synced)
  );

  assign access = req_level_synced && !ack_level;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_level <= 1'b0;
    end else if (access) begin
      ack_level <= 1'b1;
    end else if (!req_level_synced) begin
      ack_level <= 1'b0;
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_seed <= 16'd0;
      flush_timeout <= FLUSH_TIMEOUT_RESET;
      flush_request <= 1'b0;
    end else begin
      flush_request <= access && req_write && req_addr == REG_FLUSH && req_wdata[0];
      if (access && req_write && req_addr == REG_HASH_SEED) begin
        hash_seed <= req_wdata;
      end
      if (access && req_write && req_addr == REG_FLUSH_TIMEOUT) begin
        flush_timeout <= req_wdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_count <= '0;
      warp_count <= '0;
    end else begin
      hit_count <= hit_count + 32'(hits_taken);
      warp_count <= warp_count + 32'(warps_sent);
    end
  end

  // READ DATA
  always_comb begin
    case (req_addr)
      REG_HASH_SEED: read_value = {16'd0, hash_seed};
      REG_FLUSH_TIMEOUT: read_value = {16'd0, flush_timeout};
      REG_FLUSH: read_value = {31'd0, flush_pending};
      REG_STATUS: read_value = {14'd0, mbist_fail, mbist_done, partition_reset_done, 7'd0, all_reset_done};
      REG_HIT_COUNT: read_value = hit_count;
      REG_WARP_COUNT: read_value = warp_count;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_rdata <= '0;
    end else if (access) begin
      core_rdata <= read_value;
    end
  end

endmodule
