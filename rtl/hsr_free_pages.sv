// Free-page list of a partition, a bitmap with one page picked ahead.
module hsr_free_pages
  import hsr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     take,          // directory takes page_id this cycle
  input  logic                     return_valid,
  input  logic [PAGE_ID_WIDTH-1:0] return_page,
  output logic                     page_valid,
  output logic [PAGE_ID_WIDTH-1:0] page_id
);

  logic [PAGES-1:0]         free_map;
  logic [PAGES-1:0]         pick;          // lowest free page, one-hot
  logic [PAGE_ID_WIDTH-1:0] pick_id;
  logic                     refill;
  logic [PAGES-1:0]         next_map;

  // LOWEST FREE PAGE
  // The pick stays one-hot to clear its bit, and is encoded only for the page number.
  always_comb begin
    logic lower_free;
    lower_free = 1'b0;
    pick_id = '0;
    for (int page = 0; page < PAGES; page++) begin
      pick[page] = free_map[page] && !lower_free;
      lower_free = lower_free || free_map[page];
      if (pick[page]) begin
        pick_id = pick_id | PAGE_ID_WIDTH'(page);
      end
    end
  end

  assign refill = !page_valid || take;

  always_comb begin
    next_map = refill ? (free_map & ~pick) : free_map;
    if (return_valid) begin
      next_map[return_page] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      page_valid <= 1'b0;
      page_id <= '0;
    end else begin
      free_map <= next_map;
      if (refill) begin
        page_valid <= |free_map;
        page_id <= pick_id;
      end
    end
  end

endmodule
