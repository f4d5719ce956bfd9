// ----------------------------------------------------------------------
// fakeram7_256x32.sv
// Simulation model of the fakeram7_256x32 macro
// ----------------------------------------------------------------------

`include "tb/models/txas_sram_pkg.svh"

module fakeram7_256x32 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [31:0]  wd_in,
  output logic [31:0]  rd_out
);

  logic [31:0]  mem [0:255];
  int           sram_id = -1;
  int           preset_address;
  logic [127:0] preset_data;

  // Enrolled by instance path, which the bench can find in RTL and netlists
  initial begin
    sram_id = txas_sram_pkg::enrol($sformatf("%m"));
    txas_sram_pkg::enable_level(sram_id, ce_in);
  end

  always @(ce_in) begin
    txas_sram_pkg::enable_level(sram_id, ce_in);
  end

  // Presets land first. Then a read gives the old word and a write stores the new one.
  always @(posedge clk) begin
    txas_sram_pkg::clock_edge(sram_id, ce_in);
    while (txas_sram_pkg::take_preset(sram_id, preset_address, preset_data)) begin
      mem[preset_address] = preset_data[31:0];
    end
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] = wd_in;
      end
    end else begin
      rd_out <= {32{1'bx}};
    end
  end

endmodule
