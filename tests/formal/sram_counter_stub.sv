// ----------------------------------------------------------------------
// sram_counter_stub.sv
// Ports of the counter SRAM wrapper, a black box for the counters' proof
// ----------------------------------------------------------------------

// The proof turns each instance's outputs into inputs that both copies
// share and its inputs into outputs that must agree, so the counters are
// equal whatever the memory returns
module txas_sram_counter (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [6:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);
endmodule
