// ----------------------------------------------------------------------
// txas_reset_sync.sv
// Reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------

module txas_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic meta;
  logic sync;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // Scan bypass: these two flops stay outside the chains. Written as an OR
  // so that synthesis keeps the raw reset off the functional path when
  // scan_mode is 0; the reset clears sync at once, so it equals a mux.
  assign rst_out_n = sync | (scan_mode & rst_in_n);

endmodule
