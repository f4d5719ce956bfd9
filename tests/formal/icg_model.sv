// ----------------------------------------------------------------------
// icg_model.sv
// Behaviour of the kit's clock gate for the output slice's proof
// ----------------------------------------------------------------------

// A latch open while CLK is low takes ENA or SE, and GCLK is CLK and
// the latched enable: the integrated cell type that the
// cell's Liberty gives (latch_posedge_precontrol)
module ICGx8DC_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable_latched;
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latched;
endmodule
