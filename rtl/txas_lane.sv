// ----------------------------------------------------------------------
// txas_lane.sv
// One port's lane from input slice to output slice
// ----------------------------------------------------------------------

module txas_lane #(
  // Identifies the instance to the top only
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sweep_busy,

  // Input stream
  input  logic [255:0] s_tdata,
  input  logic [31:0]  s_tkeep,
  input  logic         s_tlast,
  input  logic [15:0]  s_tuser,
  input  logic         s_tvalid,
  output logic         s_tready,

  // Output stream
  output logic [255:0] m_tdata,
  output logic [31:0]  m_tkeep,
  output logic         m_tlast,
  output logic [15:0]  m_tuser,
  output logic         m_tvalid,
  input  logic         m_tready,

  // Lookup request
  output logic         lk_req_valid,
  output logic [6:0]   lk_req_vf,
  output logic [47:0]  lk_req_sa,
  output logic [11:0]  lk_req_vid,
  output logic [15:0]  lk_req_etype,
  output logic [2:0]   lk_req_form,
  output logic [1:0]   lk_req_mode,

  // Verdict
  input  logic         vd_valid,
  input  logic [1:0]   vd_kind,
  input  logic [1:0]   vd_op,
  input  logic [15:0]  vd_stci,
  input  logic [15:0]  vd_ctci,

  // Tag mode write
  input  logic         mode_wr_valid,
  input  logic [6:0]   mode_wr_vf,
  input  logic [1:0]   mode_wr_mode,

  // Register bubble
  input  logic         bubble_req,

  // Counter update
  output logic         cu_valid,
  output logic [6:0]   cu_vf,
  output logic [1:0]   cu_kind,
  output logic [15:0]  cu_bytes
);

  logic stall;

  // ------------------------------------------------------------------
  // Tag mode flip-flops
  // ------------------------------------------------------------------

  logic [255:0] mode_table;

  // Write each entry at a constant slice. A part-select write at the VF
  // index comes out of the netlist reading as a select at a negative
  // offset, which simulation takes as zero.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_table <= '0;
    end else begin
      for (int vf = 0; vf < 128; vf++) begin
        if (mode_wr_valid && (mode_wr_vf == 7'(vf))) begin
          mode_table[2 * vf +: 2] <= mode_wr_mode;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Input slice
  // ------------------------------------------------------------------

  logic         rx_valid;
  logic         rx_first;
  logic         rx_last;
  logic [5:0]   rx_count;
  logic [15:0]  rx_tuser;
  logic [255:0] rx_data;
  logic [1:0]   rx_mode;

  txas_rx_slice u_rx_slice (
    .clk        (clk),
    .rst_n      (rst_n),
    .sweep_busy (sweep_busy),
    .stall      (stall),
    .bubble_req (bubble_req),
    .mode_table (mode_table),
    .s_tdata    (s_tdata),
    .s_tkeep    (s_tkeep),
    .s_tlast    (s_tlast),
    .s_tuser    (s_tuser),
    .s_tvalid   (s_tvalid),
    .s_tready   (s_tready),
    .beat_valid (rx_valid),
    .beat_first (rx_first),
    .beat_last  (rx_last),
    .beat_count (rx_count),
    .beat_tuser (rx_tuser),
    .beat_data  (rx_data),
    .beat_mode  (rx_mode)
  );

  // ------------------------------------------------------------------
  // Parser
  // ------------------------------------------------------------------

  txas_parser u_parser (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (rx_valid && rx_first),
    .last         (rx_last),
    .count        (rx_count),
    .vf           (rx_tuser[6:0]),
    .mode         (rx_mode),
    .header       (rx_data[143:48]),
    .lk_req_valid (lk_req_valid),
    .lk_req_vf    (lk_req_vf),
    .lk_req_sa    (lk_req_sa),
    .lk_req_vid   (lk_req_vid),
    .lk_req_etype (lk_req_etype),
    .lk_req_form  (lk_req_form),
    .lk_req_mode  (lk_req_mode)
  );

  // ------------------------------------------------------------------
  // Holding pipeline
  // ------------------------------------------------------------------

  logic         hold_valid;
  logic         hold_first;
  logic         hold_last;
  logic [5:0]   hold_count;
  logic [15:0]  hold_tuser;
  logic [255:0] hold_data;

  txas_hold #(
    .STAGES (8)
  ) u_hold (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (!stall),
    .in_valid  (rx_valid),
    .in_first  (rx_first),
    .in_last   (rx_last),
    .in_count  (rx_count),
    .in_tuser  (rx_tuser),
    .in_data   (rx_data),
    .out_valid (hold_valid),
    .out_first (hold_first),
    .out_last  (hold_last),
    .out_count (hold_count),
    .out_tuser (hold_tuser),
    .out_data  (hold_data)
  );

  // ------------------------------------------------------------------
  // Verdict FIFO
  // ------------------------------------------------------------------

  logic         verdict_pop;
  logic         verdict_valid;
  logic [1:0]   verdict_kind;
  logic [1:0]   verdict_op;
  logic [15:0]  verdict_stci;
  logic [15:0]  verdict_ctci;

  txas_verdict_fifo u_verdict_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .vd_valid   (vd_valid),
    .vd_kind    (vd_kind),
    .vd_op      (vd_op),
    .vd_stci    (vd_stci),
    .vd_ctci    (vd_ctci),
    .pop        (verdict_pop),
    .head_valid (verdict_valid),
    .head_kind  (verdict_kind),
    .head_op    (verdict_op),
    .head_stci  (verdict_stci),
    .head_ctci  (verdict_ctci)
  );

  // ------------------------------------------------------------------
  // Rewrite
  // ------------------------------------------------------------------

  logic         tx_valid;
  logic [255:0] tx_data;
  logic [31:0]  tx_keep;
  logic         tx_last;
  logic [15:0]  tx_tuser;

  txas_rewrite u_rewrite (
    .clk           (clk),
    .rst_n         (rst_n),
    .stall         (stall),
    .in_valid      (hold_valid),
    .in_first      (hold_first),
    .in_last       (hold_last),
    .in_count      (hold_count),
    .in_tuser      (hold_tuser),
    .in_data       (hold_data),
    .verdict_valid (verdict_valid),
    .verdict_kind  (verdict_kind),
    .verdict_op    (verdict_op),
    .verdict_stci  (verdict_stci),
    .verdict_ctci  (verdict_ctci),
    .verdict_pop   (verdict_pop),
    .out_valid     (tx_valid),
    .out_data      (tx_data),
    .out_keep      (tx_keep),
    .out_last      (tx_last),
    .out_tuser     (tx_tuser),
    .cu_valid      (cu_valid),
    .cu_vf         (cu_vf),
    .cu_kind       (cu_kind),
    .cu_bytes      (cu_bytes)
  );

  // ------------------------------------------------------------------
  // Output slice
  // ------------------------------------------------------------------

  txas_tx_slice u_tx_slice (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (tx_valid),
    .in_data  (tx_data),
    .in_keep  (tx_keep),
    .in_last  (tx_last),
    .in_tuser (tx_tuser),
    .stall    (stall),
    .m_tdata  (m_tdata),
    .m_tkeep  (m_tkeep),
    .m_tlast  (m_tlast),
    .m_tuser  (m_tuser),
    .m_tvalid (m_tvalid),
    .m_tready (m_tready)
  );

endmodule
