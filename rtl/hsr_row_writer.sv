// Row writer of a partition, a short queue of completed rows per bucket SRAM.
module hsr_row_writer
  import hsr_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         test_mode,

  input  logic [1:0]                                   row_valid,
  input  logic [1:0][ROW_WIDTH-1:0]                    row_data,
  input  logic [1:0][PAGE_ID_WIDTH-1:0]                row_page,
  input  logic [1:0][2:0]                              row_index,
  output logic                                         row_room,   // two more rows can be made

  input  logic [1:0]                                   read_enable,
  input  logic [BUCKET_SRAM_ADDR_WIDTH-1:0]            read_address,
  output logic                                         write_pending,

  output logic [1:0]                                   sram_ce,
  output logic [1:0]                                   sram_we,
  output logic [1:0][BUCKET_SRAM_ADDR_WIDTH-1:0]       sram_addr,
  output logic [1:0][ROW_WIDTH-1:0]                    sram_wdata
);

  localparam int DEPTH = 4;
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int ADDR_WIDTH = BUCKET_SRAM_ADDR_WIDTH;

  logic [1:0][DEPTH-1:0]                  entry_valid;
  logic [1:0][DEPTH-1:0][ADDR_WIDTH-1:0]  entry_addr;
  logic [1:0][DEPTH-1:0][ROW_WIDTH-1:0]   entry_data;
  logic [1:0][POINTER_WIDTH-1:0]          head;
  logic [1:0][POINTER_WIDTH-1:0]          tail;
  logic [1:0][POINTER_WIDTH:0]            count;

  logic [1:0][1:0]                        push;       // push[sram][row]
  logic [1:0]                             write_go;
  logic [1:0]                             room;

  // A row goes to the SRAM of its parity, at word 4 * page + row / 2.
  always_comb begin
    for (int sram = 0; sram < 2; sram++) begin
      for (int row = 0; row < 2; row++) begin
        push[sram][row] = row_valid[row] && (row_index[row][0] == sram[0]);
      end
    end
  end

  for (genvar sram = 0; sram < 2; sram++) begin : g_sram
    // ARBITRATION
    // The page reader takes the SRAM whenever it reads, and the head row waits.
    assign write_go[sram] = entry_valid[sram][head[sram]] && !read_enable[sram];
    assign sram_ce[sram] = read_enable[sram] || write_go[sram];
    assign sram_we[sram] = write_go[sram];
    assign sram_addr[sram] = read_enable[sram] ? read_address : entry_addr[sram][head[sram]];
    assign sram_wdata[sram] = entry_data[sram][head[sram]];

    // The directory can make two rows in a cycle, so it goes on only while the queue
    // keeps room for two beyond the rows now on their way in.
    assign room[sram] = (count[sram] + (POINTER_WIDTH+1)'(push[sram][0])
                         + (POINTER_WIDTH+1)'(push[sram][1])) <= (POINTER_WIDTH+1)'(DEPTH - 2);

    // QUEUE ENTRIES
    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
      logic                     load;
      logic                     from_second;
      logic [POINTER_WIDTH-1:0] second_slot;

      // The second row of a cycle lands behind the first when both go to this SRAM.
      assign second_slot = tail[sram] + POINTER_WIDTH'(push[sram][0]);
      assign from_second = push[sram][1] && second_slot == slot;
      assign load = from_second || (push[sram][0] && tail[sram] == slot);

      hsr_gated_register #(.WIDTH(ROW_WIDTH)) u_data (
        .clk      (clk),
        .rst_n    (rst_n),
        .test_mode(test_mode),
        .load     (load),
        .d        (from_second ? row_data[1] : row_data[0]),
        .q        (entry_data[sram][slot])
      );

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          entry_valid[sram][slot] <= 1'b0;
          entry_addr[sram][slot] <= '0;
        end else if (load) begin
          entry_valid[sram][slot] <= 1'b1;
          entry_addr[sram][slot] <= from_second ? {row_page[1], row_index[1][2:1]}
                                                : {row_page[0], row_index[0][2:1]};
        end else if (write_go[sram] && head[sram] == slot) begin
          entry_valid[sram][slot] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head[sram] <= '0;
        tail[sram] <= '0;
        count[sram] <= '0;
      end else begin
        head[sram] <= head[sram] + POINTER_WIDTH'(write_go[sram]);
        tail[sram] <= tail[sram] + POINTER_WIDTH'(push[sram][0]) + POINTER_WIDTH'(push[sram][1]);
        count[sram] <= count[sram] + (POINTER_WIDTH+1)'(push[sram][0]) + (POINTER_WIDTH+1)'(push[sram][1])
                       - (POINTER_WIDTH+1)'(write_go[sram]);
      end
    end
  end

  assign row_room = &room;
  assign write_pending = |entry_valid;

endmodule
