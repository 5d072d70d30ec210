// March C- BIST engine for the partition's two bucket and two staging SRAMs.
module hsr_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mbist_mode,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail,
  output logic         bucket_ce,
  output logic         bucket_we,
  output logic [7:0]   bucket_addr,
  output logic [127:0] bucket_wdata,
  input  logic [127:0] bucket_rdata0,
  input  logic [127:0] bucket_rdata1,
  output logic         staging_ce,
  output logic         staging_we,
  output logic [5:0]   staging_addr,
  output logic [255:0] staging_wdata,
  input  logic [255:0] staging_rdata0,
  input  logic [255:0] staging_rdata1
);

  import hsr_pkg::*;

  localparam int CHUNK = 16;  // read bits reduced ahead of the first compare register
  localparam int BUCKET_CHUNKS = ROW_WIDTH / CHUNK;
  localparam int STAGING_CHUNKS = RUN_WIDTH / CHUNK;
  localparam logic [7:0] BUCKET_LAST = 8'(BUCKET_SRAM_WORDS - 1);
  localparam logic [7:0] STAGING_LAST = 8'(STAGING_SRAM_WORDS - 1);

  // March C- elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  typedef struct packed {
    logic [2:0] element;
    logic       second;   // second operation of a read-write element
    logic [7:0] address;
  } march_t;

  // MARCH SEQUENCE
  function automatic march_t march_next(input march_t current, input logic [7:0] last);
    logic       paired;
    logic       down;
    logic [7:0] end_address;
    march_t     next;
    paired = current.element != 3'd0 && current.element != 3'd5;
    down = current.element == 3'd3 || current.element == 3'd4;
    end_address = down ? 8'd0 : last;
    next = current;
    if (paired && !current.second) begin
      next.second = 1'b1;
    end else begin
      next.second = 1'b0;
      if (current.address != end_address) begin
        next.address = down ? current.address - 8'd1 : current.address + 8'd1;
      end else begin
        next.element = current.element == 3'd5 ? 3'd0 : current.element + 3'd1;
        next.address = current.element == 3'd2 || current.element == 3'd3 ? last : 8'd0;
      end
    end
    return next;
  endfunction

  function automatic logic march_write(input logic [2:0] element, input logic second);
    return element == 3'd0 || second;
  endfunction

  // Written value, and expected value of a read
  function automatic logic march_data(input logic [2:0] element, input logic second);
    if (second) begin
      return element == 3'd1 || element == 3'd3;
    end
    return element == 3'd2 || element == 3'd4;
  endfunction

  // RUN CONTROL
  logic   running;
  logic   drain1;
  logic   drain2;
  logic   start_run;
  logic   bucket_final;
  march_t bucket_state;
  march_t bucket_following;
  march_t staging_following;
  logic [2:0] staging_element;
  logic       staging_second;
  logic   bucket_data;
  logic   staging_data;

  assign start_run = mbist_mode && mbist_start && !running && !drain1 && !drain2;
  assign bucket_final = bucket_state.element == 3'd5 && bucket_state.address == BUCKET_LAST;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      drain1 <= 1'b0;
      drain2 <= 1'b0;
    end else begin
      running <= start_run || (running && !bucket_final);
      drain1 <= running && bucket_final;
      drain2 <= drain1;
    end
  end

  // ADDRESS AND DATA GENERATION
  // Both sequences rest at element 0, address 0 between runs and wrap back to
  // it after their last operation. The staging pair runs the algorithm four
  // times, so that it ends in the same cycle as the bucket pair.
  assign bucket_following = march_next(bucket_state, BUCKET_LAST);
  assign staging_following = march_next({staging_element, staging_second, 2'b00, staging_addr}, STAGING_LAST);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bucket_state <= '0;
      staging_element <= 3'd0;
      staging_second <= 1'b0;
      staging_addr <= 6'd0;
      bucket_we <= 1'b1;
      staging_we <= 1'b1;
      bucket_data <= 1'b0;
      staging_data <= 1'b0;
    end else if (running) begin
      bucket_state <= bucket_following;
      staging_element <= staging_following.element;
      staging_second <= staging_following.second;
      staging_addr <= staging_following.address[5:0];
      bucket_we <= march_write(bucket_following.element, bucket_following.second);
      staging_we <= march_write(staging_following.element, staging_following.second);
      bucket_data <= march_data(bucket_following.element, bucket_following.second);
      staging_data <= march_data(staging_following.element, staging_following.second);
    end
  end

  assign bucket_ce = running;
  assign staging_ce = running;
  assign bucket_addr = bucket_state.address;
  assign bucket_wdata = {ROW_WIDTH{bucket_data}};
  assign staging_wdata = {RUN_WIDTH{staging_data}};

  // READ CHECK
  // The read data is compared straight from the macros in 16-bit chunks, and
  // only the chunk mismatches are registered. A chunk is one level of XOR and
  // a short OR tree, which fits after the macro's clock-to-output.
  logic                      bucket_check;
  logic                      staging_check;
  logic                      bucket_expect;
  logic                      staging_expect;
  logic [2*BUCKET_CHUNKS-1:0]  bucket_mismatch;
  logic [2*STAGING_CHUNKS-1:0] staging_mismatch;
  logic [255:0]                bucket_read;
  logic [511:0]                staging_read;

  assign bucket_read = {bucket_rdata1, bucket_rdata0};
  assign staging_read = {staging_rdata1, staging_rdata0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bucket_check <= 1'b0;
      staging_check <= 1'b0;
      bucket_expect <= 1'b0;
      staging_expect <= 1'b0;
    end else begin
      bucket_check <= running && !bucket_we;
      staging_check <= running && !staging_we;
      bucket_expect <= bucket_data;
      staging_expect <= staging_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bucket_mismatch <= '0;
      staging_mismatch <= '0;
    end else begin
      for (int chunk = 0; chunk < 2 * BUCKET_CHUNKS; chunk++) begin
        bucket_mismatch[chunk] <= bucket_check && |(bucket_read[chunk*CHUNK +: CHUNK] ^ {CHUNK{bucket_expect}});
      end
      for (int chunk = 0; chunk < 2 * STAGING_CHUNKS; chunk++) begin
        staging_mismatch[chunk] <= staging_check && |(staging_read[chunk*CHUNK +: CHUNK] ^ {CHUNK{staging_expect}});
      end
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else if (start_run) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      if (drain2) begin
        mbist_done <= 1'b1;
      end
      if (|bucket_mismatch || |staging_mismatch) begin
        mbist_fail <= 1'b1;
      end
    end
  end

endmodule
