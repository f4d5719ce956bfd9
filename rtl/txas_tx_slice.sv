// ----------------------------------------------------------------------
// txas_tx_slice.sv
// Output register and skid on the MAC ready
// ----------------------------------------------------------------------

module txas_tx_slice (
  input  logic         clk,
  input  logic         rst_n,

  // Beat from the rewrite
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_keep,
  input  logic         in_last,
  input  logic [15:0]  in_tuser,
  output logic         stall,

  // Output stream
  output logic [255:0] m_tdata,
  output logic [31:0]  m_tkeep,
  output logic         m_tlast,
  output logic [15:0]  m_tuser,
  output logic         m_tvalid,
  input  logic         m_tready
);

  logic         skid_valid;
  logic [255:0] skid_data;
  logic [31:0]  skid_keep;
  logic         skid_last;
  logic [15:0]  skid_tuser;

  logic         take;
  logic         output_free;

  // The lane sees only the registered skid state
  assign stall = skid_valid;
  assign take  = in_valid && !skid_valid;

  // m_tready reaches these enables directly, so a refused beat is held at the same edge
  assign output_free = !m_tvalid || m_tready;

  // Output register; tlast is loaded only with a beat, so that it is
  // never unknown after reset while the lane behind is still empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_tvalid <= 1'b0;
      m_tkeep  <= '0;
      m_tlast  <= 1'b0;
    end else if (output_free) begin
      m_tvalid <= skid_valid || take;
      m_tkeep  <= skid_valid ? skid_keep : in_keep;
      m_tlast  <= skid_valid ? skid_last : (in_valid && in_last);
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      m_tdata <= skid_valid ? skid_data  : in_data;
      m_tuser <= skid_valid ? skid_tuser : in_tuser;
    end
  end

  // Skid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= !output_free && (skid_valid || take);
    end
  end

  always_ff @(posedge clk) begin
    if (take && !output_free) begin
      skid_data  <= in_data;
      skid_keep  <= in_keep;
      skid_last  <= in_last;
      skid_tuser <= in_tuser;
    end
  end

endmodule
