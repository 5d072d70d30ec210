// Odd-even merge sorter of eight-entry runs, two register stages.
module hsr_sorter
  import hsr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   in_valid,
  input  logic [RUN_WIDTH-1:0]   in_entries,
  input  logic [1:0]             in_index,
  input  logic                   in_last,
  input  logic [COUNT_WIDTH-1:0] in_count,
  input  logic [KEY_WIDTH-1:0]   in_key,
  output logic                   out_valid,
  output logic [RUN_WIDTH-1:0]   out_entries,
  output logic [1:0]             out_index,
  output logic                   out_last,
  output logic [COUNT_WIDTH-1:0] out_count,
  output logic [KEY_WIDTH-1:0]   out_key
);

  localparam int LAYERS = 6;
  localparam int MIDDLE_LAYER = 3;                // first layer after the middle register
  localparam int LANE_WIDTH = ENTRY_WIDTH + 1;
  localparam int META_WIDTH = 2 + 1 + COUNT_WIDTH + KEY_WIDTH;

  // Lane paired with a lane in a layer, a lane paired with itself passes
  function automatic int partner(input int layer, input int lane);
    case (layer)
      0: partner = lane ^ 1;
      1: partner = lane ^ 2;
      2: partner = (lane == 1 || lane == 5) ? lane + 1 : (lane == 2 || lane == 6) ? lane - 1 : lane;
      3: partner = lane ^ 4;
      4: partner = (lane == 2 || lane == 3) ? lane + 2 : (lane == 4 || lane == 5) ? lane - 2 : lane;
      default: partner = (lane == 0 || lane == 7) ? lane : (lane % 2 == 1) ? lane + 1 : lane - 1;
    endcase
  endfunction

  logic [RUN_ENTRIES-1:0][LANE_WIDTH-1:0] input_lanes;
  logic [RUN_ENTRIES-1:0][LANE_WIDTH-1:0] middle_lanes;
  logic [RUN_ENTRIES-1:0][LANE_WIDTH-1:0] sorted_lanes;
  logic [RUN_WIDTH-1:0] sorted_entries;
  logic [META_WIDTH-1:0] middle_meta;
  logic middle_valid;

  // INPUT LANES
  for (genvar lane = 0; lane < RUN_ENTRIES; lane++) begin : g_input
    logic [COUNT_WIDTH-1:0] position;
    assign position = {1'b0, in_index, 3'(lane)};
    assign input_lanes[lane] = {position >= in_count, in_entries[ENTRY_WIDTH*lane +: ENTRY_WIDTH]};
  end

  // NETWORK
  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
    logic [RUN_ENTRIES-1:0][LANE_WIDTH-1:0] lanes_in;
    logic [RUN_ENTRIES-1:0][LANE_WIDTH-1:0] lanes_out;

    if (layer == 0) begin : g_from_input
      assign lanes_in = input_lanes;
    end else if (layer == MIDDLE_LAYER) begin : g_from_middle
      assign lanes_in = middle_lanes;
    end else begin : g_from_layer
      assign lanes_in = g_layer[layer-1].lanes_out;
    end

    for (genvar lane = 0; lane < RUN_ENTRIES; lane++) begin : g_lane
      if (partner(layer, lane) > lane) begin : g_element
        hsr_compare_exchange u_element (
          .a    (lanes_in[lane]),
          .b    (lanes_in[partner(layer, lane)]),
          .low  (lanes_out[lane]),
          .high (lanes_out[partner(layer, lane)])
        );
      end else if (partner(layer, lane) == lane) begin : g_pass
        assign lanes_out[lane] = lanes_in[lane];
      end
    end
  end

  assign sorted_lanes = g_layer[LAYERS-1].lanes_out;

  // The invalid flags end here, since the count gives the valid prefix of a sorted run
  for (genvar lane = 0; lane < RUN_ENTRIES; lane++) begin : g_output
    assign sorted_entries[ENTRY_WIDTH*lane +: ENTRY_WIDTH] = sorted_lanes[lane][ENTRY_WIDTH-1:0];
  end

  // STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      middle_valid <= in_valid;
      out_valid <= middle_valid;
    end
  end

  hsr_gated_register #(.WIDTH(RUN_ENTRIES * LANE_WIDTH + META_WIDTH)) u_middle (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (in_valid),
    .d         ({g_layer[MIDDLE_LAYER-1].lanes_out, in_index, in_last, in_count, in_key}),
    .q         ({middle_lanes, middle_meta})
  );

  hsr_gated_register #(.WIDTH(RUN_WIDTH + META_WIDTH)) u_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (middle_valid),
    .d         ({sorted_entries, middle_meta}),
    .q         ({out_entries, out_index, out_last, out_count, out_key})
  );

endmodule
