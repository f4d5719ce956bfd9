// ----------------------------------------------------------------------
// txas_clock_gate.sv
// Integrated clock gate wrapper
// ----------------------------------------------------------------------

module txas_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Strong LVT gate, because an SRAM clock pin needs 50 ps slew at SS
  ICGx8DC_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
