// ----------------------------------------------------------------------
// txas_hold.sv
// Holding pipeline, stalls only for the MAC
// ----------------------------------------------------------------------

module txas_hold #(
  parameter int STAGES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,

  // Beat from the input slice
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [5:0]   in_count,
  input  logic [15:0]  in_tuser,
  input  logic [255:0] in_data,

  // Beat to the rewrite
  output logic         out_valid,
  output logic         out_first,
  output logic         out_last,
  output logic [5:0]   out_count,
  output logic [15:0]  out_tuser,
  output logic [255:0] out_data
);

  logic [STAGES-1:0] stage_valid;
  logic              stage_first [STAGES];
  logic              stage_last  [STAGES];
  logic [5:0]        stage_count [STAGES];
  logic [15:0]       stage_tuser [STAGES];
  logic [255:0]      stage_data  [STAGES];

  // Valid bits, bubbles included
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[STAGES-2:0], in_valid};
    end
  end

  // Beat contents
  always_ff @(posedge clk) begin
    if (advance) begin
      stage_first[0] <= in_first;
      stage_last[0]  <= in_last;
      stage_count[0] <= in_count;
      stage_tuser[0] <= in_tuser;
      stage_data[0]  <= in_data;
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_first[stage] <= stage_first[stage-1];
        stage_last[stage]  <= stage_last[stage-1];
        stage_count[stage] <= stage_count[stage-1];
        stage_tuser[stage] <= stage_tuser[stage-1];
        stage_data[stage]  <= stage_data[stage-1];
      end
    end
  end

  assign out_valid = stage_valid[STAGES-1];
  assign out_first = stage_first[STAGES-1];
  assign out_last  = stage_last[STAGES-1];
  assign out_count = stage_count[STAGES-1];
  assign out_tuser = stage_tuser[STAGES-1];
  assign out_data  = stage_data[STAGES-1];

endmodule
