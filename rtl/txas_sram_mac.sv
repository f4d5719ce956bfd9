// ----------------------------------------------------------------------
// txas_sram_mac.sv
// fakeram_256x64 macro with its clock gate
// ----------------------------------------------------------------------

module txas_sram_mac (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  logic sram_clk;
  logic sram_ce;

  // Enables held off in scan mode
  assign sram_ce = ce & ~scan_mode;

  txas_clock_gate u_gate (
    .clk         (clk),
    .enable      (sram_ce),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  fakeram_256x64 u_ram (
    .clk     (sram_clk),
    .ce_in   (sram_ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
