module scan_shift_driver #(
  parameter int CHAINS = 4,
  parameter int MAX_CYCLES = 32768
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real PERIOD_NS = 10.0;  // scan_shift runs both clocks at 100 MHz

  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  int cycles;
  int observed;
  string stimulus_file;
  string observed_file;

  initial begin
    clk = 1'b1;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // SHIFT
  // Inputs change on the falling edge and the outputs are taken 1 ns before the
  // rising edge, so sample t shows the chains after t rising edges of the pattern.
  initial begin
    scan_in = '0;
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("observed=%s", observed_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan shift driver needs +stimulus=FILE +observed=FILE +cycles=N");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "cycles=%0d is outside 1 to %0d", cycles, MAX_CYCLES);
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    observed = $fopen(observed_file, "w");
    if (observed == 0) begin
      $fatal(1, "cannot write %s", observed_file);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = stimulus[cycle];
      #(PERIOD_NS / 2.0 - 1.0);
      $fwrite(observed, "%b\n", scan_out);
    end

    $fclose(observed);
    $display("SCAN SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
