// Shared widths and formats of Waverly-HSR.
package hsr_pkg;

  // HIT RECORD
  localparam int HIT_WIDTH = 48;
  localparam int THREAD_WIDTH = 20;
  localparam int KEY_WIDTH = 16;
  localparam int HINT_WIDTH = 12;
  localparam int THREAD_MSB = 47;
  localparam int THREAD_LSB = 28;
  localparam int KEY_MSB = 27;
  localparam int KEY_LSB = 12;
  localparam int HINT_MSB = 11;
  localparam int HINT_LSB = 0;

  // PAGES AND WARPS
  localparam int ENTRY_WIDTH = 32;
  localparam int ENTRIES_PER_ROW = 4;
  localparam int ROW_WIDTH = 128;
  localparam int ROWS_PER_PAGE = 8;
  localparam int PAGE_HITS = 32;
  localparam int PAGES = 64;
  localparam int PAGE_ID_WIDTH = 6;
  localparam int RUN_ENTRIES = 8;
  localparam int RUN_WIDTH = 256;
  localparam int RUNS_PER_PAGE = 4;
  localparam int COUNT_WIDTH = 6;
  localparam int BEAT_WIDTH = 128;
  localparam int BEATS_PER_WARP = 8;

  // UNIT SIZE
  localparam int PARTITIONS = 8;
  localparam int HIT_PORTS = 4;
  localparam int WARP_PORTS = 2;
  localparam int INGRESS_DEPTH = 32;
  localparam int SCAN_CHAINS = 32;
  localparam int PARTITION_CHAINS = 4;

  // MEMORIES
  localparam int BUCKET_SRAM_WORDS = 256;
  localparam int BUCKET_SRAM_ADDR_WIDTH = 8;
  localparam int STAGING_SRAM_WORDS = 64;
  localparam int STAGING_SRAM_ADDR_WIDTH = 6;

  // REGISTER MAP
  localparam logic [3:0] REG_HASH_SEED = 4'h0;
  localparam logic [3:0] REG_FLUSH_TIMEOUT = 4'h1;
  localparam logic [3:0] REG_FLUSH = 4'h2;
  localparam logic [3:0] REG_STATUS = 4'h3;
  localparam logic [3:0] REG_HIT_COUNT = 4'h4;
  localparam logic [3:0] REG_WARP_COUNT = 4'h5;
  localparam logic [15:0] FLUSH_TIMEOUT_RESET = 16'd1024;

  // Partition index of a key under the seed; the testbench model uses the same rule.
  function automatic logic [2:0] partition_of(input logic [15:0] key, input logic [15:0] seed);
    logic [15:0] mixed;
    mixed = key ^ seed;
    partition_of = mixed[2:0] ^ mixed[5:3] ^ mixed[8:6] ^ mixed[11:9] ^ mixed[14:12] ^ {2'b00, mixed[15]};
  endfunction

endpackage
