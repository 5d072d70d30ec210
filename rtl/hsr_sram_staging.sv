// Staging SRAM wrapper with the BIST input multiplexer.
module hsr_sram_staging (
  input  logic         clk,
  input  logic         mbist_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic [255:0] bist_wdata,
  output logic [255:0] rdata
);

  logic         sram_ce;
  logic         sram_we;
  logic [5:0]   sram_addr;
  logic [255:0] sram_wdata;

  // BIST MULTIPLEXER
  assign sram_ce = mbist_mode ? bist_ce : ce;
  assign sram_we = mbist_mode ? bist_we : we;
  assign sram_addr = mbist_mode ? bist_addr : addr;
  assign sram_wdata = mbist_mode ? bist_wdata : wdata;

  // MACRO
  fakeram7_64x256 u_sram (
    .clk     (clk),
    .ce_in   (sram_ce),
    .we_in   (sram_we),
    .addr_in (sram_addr),
    .wd_in   (sram_wdata),
    .rd_out  (rdata)
  );

endmodule
