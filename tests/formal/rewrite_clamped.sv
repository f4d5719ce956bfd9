// ----------------------------------------------------------------------
// rewrite_clamped.sv
// The rewrite with every beat's byte count at most 32
// ----------------------------------------------------------------------

// A beat holds at most 32 bytes (the rewrite's a_beat_count, run by the
// bench). Every count above 32 maps onto 32, so the copies see exactly
// the counts 0 to 32; release 4.0's overflow rule holds for those alone.
module rewrite_clamped (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stall,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [5:0]   in_count,
  input  logic [15:0]  in_tuser,
  input  logic [255:0] in_data,
  input  logic         verdict_valid,
  input  logic [1:0]   verdict_kind,
  input  logic [1:0]   verdict_op,
  input  logic [15:0]  verdict_stci,
  input  logic [15:0]  verdict_ctci,
  output logic         verdict_pop,
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [31:0]  out_keep,
  output logic         out_last,
  output logic [15:0]  out_tuser,
  output logic         cu_valid,
  output logic [6:0]   cu_vf,
  output logic [1:0]   cu_kind,
  output logic [15:0]  cu_bytes
);

  logic [5:0] count_clamped;
  assign count_clamped = (in_count > 6'd32) ? 6'd32 : in_count;

  txas_rewrite u_dut (
    .clk (clk), .rst_n (rst_n), .stall (stall), .in_valid (in_valid), .in_first (in_first),
    .in_last (in_last), .in_count (count_clamped), .in_tuser (in_tuser), .in_data (in_data),
    .verdict_valid (verdict_valid), .verdict_kind (verdict_kind), .verdict_op (verdict_op),
    .verdict_stci (verdict_stci), .verdict_ctci (verdict_ctci), .verdict_pop (verdict_pop),
    .out_valid (out_valid), .out_data (out_data), .out_keep (out_keep), .out_last (out_last),
    .out_tuser (out_tuser), .cu_valid (cu_valid), .cu_vf (cu_vf), .cu_kind (cu_kind),
    .cu_bytes (cu_bytes)
  );

endmodule
