// Page reader of a partition, one run of eight entries per cycle from the two bucket SRAMs.
module hsr_page_reader
  import hsr_pkg::*;
#(
  parameter int SLOTS = 16      // page queue slots, named one-hot by the slot vectors
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_mode,

  input  logic                               issue_valid,
  input  logic [PAGE_ID_WIDTH-1:0]           issue_page,
  input  logic [COUNT_WIDTH-1:0]             issue_count,
  input  logic [KEY_WIDTH-1:0]               issue_key,
  input  logic [SLOTS-1:0]                   issue_slot,
  output logic                               issue_next,
  output logic                               rewind,
  output logic [SLOTS-1:0]                   rewind_slot,
  output logic                               retire,

  input  logic                               write_pending,
  output logic [1:0]                         read_enable,
  output logic [BUCKET_SRAM_ADDR_WIDTH-1:0]  read_address,
  input  logic [ROW_WIDTH-1:0]               sram_rdata0,
  input  logic [ROW_WIDTH-1:0]               sram_rdata1,

  output logic                               return_valid,
  output logic [PAGE_ID_WIDTH-1:0]           return_page,

  output logic                               run_valid,
  input  logic                               run_ready,
  output logic [RUN_WIDTH-1:0]               run_entries,
  output logic [1:0]                         run_index,
  output logic                               run_last,
  output logic [COUNT_WIDTH-1:0]             run_count,
  output logic [KEY_WIDTH-1:0]               run_key
);

  logic [1:0] run;            // next run of the issue page

  // RUN IN FLIGHT
  // A run read in the SRAMs in one cycle finds its data on their outputs in the next.
  logic                      flight_valid;
  logic [SLOTS-1:0]          flight_slot;
  logic [1:0]                flight_run;
  logic                      flight_last;
  logic                      flight_upper;
  logic [PAGE_ID_WIDTH-1:0]  flight_page;
  logic [COUNT_WIDTH-1:0]    flight_count;
  logic [KEY_WIDTH-1:0]      flight_key;

  logic       last;
  logic       upper;
  logic       start_ok;
  logic       drop;
  logic       issue;
  logic       load;

  // A page of n hits gives runs 0 to (n - 1) / 8. Run k reads row 2k + 1 only when it holds hits.
  assign last = (run == issue_count[4:3] - 2'(issue_count[2:0] == 3'd0));
  assign upper = (issue_count > COUNT_WIDTH'({run, 3'd4}));

  // A page starts only once every completed row is in the SRAMs, its own among them, and
  // then keeps both SRAMs until its last run. Waiting for all rows rather than its own
  // keeps long bursts of page reads from holding rows back until the directory stalls.
  assign start_ok = (run != 2'd0) || !write_pending;

  // A run whose data arrives while the run register is still held is dropped and read again.
  assign drop = flight_valid && run_valid && !run_ready;
  assign issue = issue_valid && start_ok && !drop && (!run_valid || run_ready);
  assign load = flight_valid && !drop;

  assign read_enable = {issue && upper, issue};
  assign read_address = {issue_page, run};
  assign issue_next = issue && last;
  assign rewind = drop;
  assign rewind_slot = flight_slot;
  assign retire = load && flight_last;
  assign return_valid = retire;
  assign return_page = flight_page;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= '0;
      flight_valid <= 1'b0;
      flight_slot <= '0;
      flight_run <= '0;
      flight_last <= 1'b0;
      flight_upper <= 1'b0;
      flight_page <= '0;
      flight_count <= '0;
      flight_key <= '0;
    end else begin
      if (drop) begin
        run <= flight_run;
      end else if (issue) begin
        run <= last ? 2'd0 : run + 2'd1;
      end
      flight_valid <= issue;
      if (issue) begin
        flight_slot <= issue_slot;
        flight_run <= run;
        flight_last <= last;
        flight_upper <= upper;
        flight_page <= issue_page;
        flight_count <= issue_count;
        flight_key <= issue_key;
      end
    end
  end

  // RUN REGISTER
  logic [RUN_WIDTH-1:0] entries_next;

  // Row 2k + 1 is not read for the last run of a short page, so its half leaves as zero.
  assign entries_next = {flight_upper ? sram_rdata1 : '0, sram_rdata0};

  hsr_gated_register #(.WIDTH(RUN_WIDTH)) u_entries (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .load     (load),
    .d        (entries_next),
    .q        (run_entries)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
      run_index <= '0;
      run_last <= 1'b0;
      run_count <= '0;
      run_key <= '0;
    end else if (load) begin
      run_valid <= 1'b1;
      run_index <= flight_run;
      run_last <= flight_last;
      run_count <= flight_count;
      run_key <= flight_key;
    end else if (run_ready) begin
      run_valid <= 1'b0;
    end
  end

endmodule
