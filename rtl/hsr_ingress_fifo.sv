// Ingress FIFO of a partition, four writes and two reads per cycle.
module hsr_ingress_fifo
  import hsr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,
  input  logic [HIT_PORTS-1:0]                  lane_valid,
  input  logic [HIT_PORTS-1:0][HIT_WIDTH-1:0]   lane_data,
  input  logic                                  flush,              // flush ahead of this cycle's hits
  input  logic                                  flush_tail_clear,   // directory took the trailing flush
  input  logic [1:0]                            pop,
  output logic [1:0]                            head_valid,
  output logic [1:0][KEY_WIDTH-1:0]             head_key,
  output logic [1:0][ENTRY_WIDTH-1:0]           head_entry,         // thread and hint
  output logic [1:0]                            head_flush,         // flush ahead of this head entry
  output logic                                  flush_tail,         // flush behind the last entry
  output logic [1:0]                            credit
);

  localparam int BANKS = HIT_PORTS;
  localparam int ROWS = INGRESS_DEPTH / BANKS;
  localparam int SLOT_WIDTH = $clog2(INGRESS_DEPTH);
  localparam int RECORD_WIDTH = HIT_WIDTH + 1;

  logic [SLOT_WIDTH-1:0]    write_slot;
  logic [INGRESS_DEPTH-1:0] read_select;   // one-hot slot of the first head
  logic [SLOT_WIDTH:0]      count;
  logic                     tail_flush;

  logic [HIT_PORTS-1:0][1:0]            lane_rank;    // position among the valid lanes
  logic [2:0]                           written;
  logic                                 first_flush;

  logic [BANKS-1:0]                     bank_write;
  logic [BANKS-1:0][$clog2(ROWS)-1:0]   bank_row;
  logic [BANKS-1:0][RECORD_WIDTH-1:0]   bank_data;

  logic [BANKS-1:0][ROWS-1:0][RECORD_WIDTH-1:0] store;

  // COMPACTED LANES
  always_comb begin
    logic [2:0] count_before;
    count_before = '0;
    for (int lane = 0; lane < HIT_PORTS; lane++) begin
      lane_rank[lane] = count_before[1:0];
      count_before = count_before + 3'(lane_valid[lane]);
    end
    written = count_before;
  end

  // A flush that arrives with hits applies ahead of the first of them.
  assign first_flush = flush || (tail_flush && !flush_tail_clear);

  // BANK WRITE SELECT
  // Bank b takes the hit of rank b - write_slot, at a row that depends on write_slot alone,
  // so that the lane valids steer only the data multiplexer and the write enable.
  always_comb begin
    logic [1:0] rank;
    for (int bank = 0; bank < BANKS; bank++) begin
      rank = 2'(bank) - write_slot[1:0];
      bank_row[bank] = write_slot[SLOT_WIDTH-1:2] + $clog2(ROWS)'(2'(bank) < write_slot[1:0]);
      bank_write[bank] = (written > 3'(rank));
      bank_data[bank] = '0;
      for (int lane = 0; lane < HIT_PORTS; lane++) begin
        if (lane_valid[lane] && lane_rank[lane] == rank) begin
          bank_data[bank] = {first_flush && rank == 2'd0, lane_data[lane]};
        end
      end
    end
  end

  // STORAGE
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar row = 0; row < ROWS; row++) begin : g_row
      hsr_gated_register #(.WIDTH(RECORD_WIDTH)) u_entry (
        .clk      (clk),
        .rst_n    (rst_n),
        .test_mode(test_mode),
        .load     (bank_write[bank] && bank_row[bank] == row),
        .d        (bank_data[bank]),
        .q        (store[bank][row])
      );
    end
  end

  // HEAD READ
  // The read pointer is kept one-hot, and the second head is the same pointer turned by
  // one slot. Thread and hint are read through it, while the keys of both heads are held
  // in registers, so that the key compare in the directory starts at a register.
  logic [3:0][INGRESS_DEPTH-1:0]            select;
  logic [3:0][RECORD_WIDTH-1:0]             head_record;
  logic [1:0][KEY_WIDTH-1:0]                lane_key;      // keys of the first two new hits
  logic [1:0][KEY_WIDTH-1:0]                key_next;

  always_comb begin
    for (int head = 0; head < 4; head++) begin
      select[head] = (read_select << head) | (read_select >> (INGRESS_DEPTH - head));
    end
    for (int head = 0; head < 4; head++) begin
      head_record[head] = '0;
      for (int slot = 0; slot < INGRESS_DEPTH; slot++) begin
        if (select[head][slot]) begin
          head_record[head] = head_record[head] | store[slot % BANKS][slot / BANKS];
        end
      end
    end
    for (int head = 0; head < 2; head++) begin
      head_flush[head] = head_record[head][HIT_WIDTH];
      head_entry[head] = {head_record[head][THREAD_MSB:THREAD_LSB], head_record[head][HINT_MSB:HINT_LSB]};
    end
  end

  always_comb begin
    lane_key = '0;
    for (int lane = 0; lane < HIT_PORTS; lane++) begin
      if (lane_valid[lane] && lane_rank[lane] < 2'd2) begin
        lane_key[lane_rank[lane][0]] = lane_data[lane][KEY_MSB:KEY_LSB];
      end
    end
  end

  // HEAD KEYS
  // Head h after a pop of n is entry n + h, taken from the key registers, the entries
  // behind them, or the hits written in this cycle when the FIFO holds too few.
  always_comb begin
    logic [2:0] held;
    logic [2:0] position;
    logic [3:0][KEY_WIDTH-1:0] stored;
    stored[0] = head_key[0];
    stored[1] = head_key[1];
    stored[2] = head_record[2][KEY_MSB:KEY_LSB];
    stored[3] = head_record[3][KEY_MSB:KEY_LSB];
    held = (count > (SLOT_WIDTH+1)'(4)) ? 3'd4 : 3'(count);
    for (int head = 0; head < 2; head++) begin
      position = 3'(pop) + 3'(head);
      if (position < held) begin
        key_next[head] = stored[position[1:0]];
      end else begin
        key_next[head] = lane_key[position[0] ^ held[0]];
      end
    end
  end

  assign head_valid[0] = (count != '0);
  assign head_valid[1] = (count > (SLOT_WIDTH+1)'(1));
  assign flush_tail = tail_flush;

  // POINTERS AND CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_select <= INGRESS_DEPTH'(1);
      head_key <= '0;
      count <= '0;
      tail_flush <= 1'b0;
      credit <= '0;
    end else begin
      write_slot <= write_slot + SLOT_WIDTH'(written);
      case (pop)
        2'd1: read_select <= {read_select[INGRESS_DEPTH-2:0], read_select[INGRESS_DEPTH-1]};
        2'd2: read_select <= {read_select[INGRESS_DEPTH-3:0], read_select[INGRESS_DEPTH-1:INGRESS_DEPTH-2]};
        default: ;
      endcase
      count <= count + (SLOT_WIDTH+1)'(written) - (SLOT_WIDTH+1)'(pop);
      head_key <= key_next;
      tail_flush <= (written == '0) && first_flush;
      credit <= pop;
    end
  end

endmodule
