// ----------------------------------------------------------------------
// balloch_txas.sv
// Transmit anti-spoof and tag enforcement, top
// ----------------------------------------------------------------------

module balloch_txas #(
  parameter int MAC_WAYS = 8
) (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         mgmt_clk,
  input  logic         mgmt_rst_n,

  // Lane 0 in
  input  logic [255:0] sch0_tdata,
  input  logic [31:0]  sch0_tkeep,
  input  logic         sch0_tlast,
  input  logic [15:0]  sch0_tuser,
  input  logic         sch0_tvalid,
  output logic         sch0_tready,

  // Lane 1 in
  input  logic [255:0] sch1_tdata,
  input  logic [31:0]  sch1_tkeep,
  input  logic         sch1_tlast,
  input  logic [15:0]  sch1_tuser,
  input  logic         sch1_tvalid,
  output logic         sch1_tready,

  // Lane 0 out
  output logic [255:0] mac0_tdata,
  output logic [31:0]  mac0_tkeep,
  output logic         mac0_tlast,
  output logic [15:0]  mac0_tuser,
  output logic         mac0_tvalid,
  input  logic         mac0_tready,

  // Lane 1 out
  output logic [255:0] mac1_tdata,
  output logic [31:0]  mac1_tkeep,
  output logic         mac1_tlast,
  output logic [15:0]  mac1_tuser,
  output logic         mac1_tvalid,
  input  logic         mac1_tready,

  // Register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched by the flow
  assign scan_out = 16'd0;

endmodule
