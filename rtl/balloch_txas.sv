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
  // Scan inputs reach the chains only after stitching
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // ----------------------------------------------------------------------
  // Internal signals
  // ----------------------------------------------------------------------

  logic           core_rst_sync_n;
  logic           mgmt_rst_sync_n;

  logic           lane0_tready;
  logic           lane0_tvalid;
  logic           lane0_lk_req_valid;
  logic  [6:0]    lane0_lk_req_vf;
  logic  [47:0]   lane0_lk_req_sa;
  logic  [11:0]   lane0_lk_req_vid;
  logic  [15:0]   lane0_lk_req_etype;
  logic  [2:0]    lane0_lk_req_form;
  logic  [1:0]    lane0_lk_req_mode;
  logic           lane0_vd_valid;
  logic  [1:0]    lane0_vd_kind;
  logic  [1:0]    lane0_vd_op;
  logic  [15:0]   lane0_vd_stci;
  logic  [15:0]   lane0_vd_ctci;
  logic           lane0_mode_wr_valid;
  logic           lane0_cu_valid;
  logic  [6:0]    lane0_cu_vf;
  logic  [1:0]    lane0_cu_kind;
  logic  [15:0]   lane0_cu_bytes;
  logic           lane0_cr_req;
  logic  [1:0]    lane0_cr_bank;
  logic  [6:0]    lane0_cr_vf;
  logic           lane0_cr_ack;
  logic  [63:0]   lane0_cr_data;

  logic           lane1_tready;
  logic           lane1_tvalid;
  logic           lane1_lk_req_valid;
  logic  [6:0]    lane1_lk_req_vf;
  logic  [47:0]   lane1_lk_req_sa;
  logic  [11:0]   lane1_lk_req_vid;
  logic  [15:0]   lane1_lk_req_etype;
  logic  [2:0]    lane1_lk_req_form;
  logic  [1:0]    lane1_lk_req_mode;
  logic           lane1_vd_valid;
  logic  [1:0]    lane1_vd_kind;
  logic  [1:0]    lane1_vd_op;
  logic  [15:0]   lane1_vd_stci;
  logic  [15:0]   lane1_vd_ctci;
  logic           lane1_mode_wr_valid;
  logic           lane1_cu_valid;
  logic  [6:0]    lane1_cu_vf;
  logic  [1:0]    lane1_cu_kind;
  logic  [15:0]   lane1_cu_bytes;
  logic           lane1_cr_req;
  logic  [1:0]    lane1_cr_bank;
  logic  [6:0]    lane1_cr_vf;
  logic           lane1_cr_ack;
  logic  [63:0]   lane1_cr_data;

  logic           mgmt_ack;
  logic           req_level;
  logic           req_we;
  logic  [15:0]   req_addr;
  logic  [31:0]   req_wdata;
  logic           ack_level;
  logic           busy_level;
  logic           ready_level;
  logic  [31:0]   core_rdata;

  logic           sweep_busy;
  logic           sweep_valid;
  logic  [7:0]    sweep_addr;
  logic  [1:0]    bubble_req;

  logic           tw_req;
  logic  [1:0]    tw_table;
  logic  [2:0]    tw_way;
  logic  [7:0]    tw_index;
  logic  [127:0]  tw_data;
  logic           tw_ack;
  logic           cw_valid;
  logic  [3:0]    cw_index;
  logic  [31:0]   cw_data;
  logic  [3:0]    cr_index;
  logic  [31:0]   cr_data;
  logic           mode_wr_valid;
  logic  [7:0]    mode_wr_gvf;
  logic  [1:0]    mode_wr_mode;

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  txas_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  txas_reset_sync u_mgmt_reset (
    .clk       (mgmt_clk),
    .rst_in_n  (mgmt_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (mgmt_rst_sync_n)
  );

  // ----------------------------------------------------------------------
  // Pin gating
  // ----------------------------------------------------------------------

  // The raw reset pins gate these ports, so no transfer completes at the
  // first edge of a reset while the synchronous reset has not yet acted.
  assign sch0_tready = lane0_tready & core_rst_n;
  assign sch1_tready = lane1_tready & core_rst_n;
  assign mac0_tvalid = lane0_tvalid & core_rst_n;
  assign mac1_tvalid = lane1_tvalid & core_rst_n;
  assign reg_ack     = mgmt_ack & mgmt_rst_n;

  // ----------------------------------------------------------------------
  // Register port
  // ----------------------------------------------------------------------

  txas_reg_mgmt u_reg_mgmt (
    .clk              (mgmt_clk),
    .rst_n            (mgmt_rst_sync_n),
    .core_rst_n_async (core_rst_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (mgmt_ack),
    .reg_rdata        (reg_rdata),
    .req_level        (req_level),
    .req_we           (req_we),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .ack_level        (ack_level),
    .busy_level       (busy_level),
    .ready_level      (ready_level),
    .core_rdata       (core_rdata)
  );

  txas_reg_core #(
    .MAC_WAYS (MAC_WAYS)
  ) u_reg_core (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .req_level   (req_level),
    .req_we      (req_we),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .ack_level   (ack_level),
    .busy_level  (busy_level),
    .ready_level (ready_level),
    .core_rdata  (core_rdata),
    .sweep_busy  (sweep_busy),
    .sweep_valid (sweep_valid),
    .sweep_addr  (sweep_addr),
    .tw_req      (tw_req),
    .tw_table    (tw_table),
    .tw_way      (tw_way),
    .tw_index    (tw_index),
    .tw_data     (tw_data),
    .tw_ack      (tw_ack),
    .cw_valid    (cw_valid),
    .cw_index    (cw_index),
    .cw_data     (cw_data),
    .cr_index    (cr_index),
    .cr_data     (cr_data),
    .c0_req      (lane0_cr_req),
    .c0_bank     (lane0_cr_bank),
    .c0_vf       (lane0_cr_vf),
    .c0_ack      (lane0_cr_ack),
    .c0_data     (lane0_cr_data),
    .c1_req      (lane1_cr_req),
    .c1_bank     (lane1_cr_bank),
    .c1_vf       (lane1_cr_vf),
    .c1_ack      (lane1_cr_ack),
    .c1_data     (lane1_cr_data),
    .bubble_req  (bubble_req)
  );

  // ----------------------------------------------------------------------
  // Lookup engine
  // ----------------------------------------------------------------------

  txas_lookup #(
    .MAC_WAYS (MAC_WAYS)
  ) u_lookup (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .l0_lk_req_valid (lane0_lk_req_valid),
    .l0_lk_req_vf    (lane0_lk_req_vf),
    .l0_lk_req_sa    (lane0_lk_req_sa),
    .l0_lk_req_vid   (lane0_lk_req_vid),
    .l0_lk_req_etype (lane0_lk_req_etype),
    .l0_lk_req_form  (lane0_lk_req_form),
    .l0_lk_req_mode  (lane0_lk_req_mode),
    .l0_vd_valid     (lane0_vd_valid),
    .l0_vd_kind      (lane0_vd_kind),
    .l0_vd_op        (lane0_vd_op),
    .l0_vd_stci      (lane0_vd_stci),
    .l0_vd_ctci      (lane0_vd_ctci),
    .l1_lk_req_valid (lane1_lk_req_valid),
    .l1_lk_req_vf    (lane1_lk_req_vf),
    .l1_lk_req_sa    (lane1_lk_req_sa),
    .l1_lk_req_vid   (lane1_lk_req_vid),
    .l1_lk_req_etype (lane1_lk_req_etype),
    .l1_lk_req_form  (lane1_lk_req_form),
    .l1_lk_req_mode  (lane1_lk_req_mode),
    .l1_vd_valid     (lane1_vd_valid),
    .l1_vd_kind      (lane1_vd_kind),
    .l1_vd_op        (lane1_vd_op),
    .l1_vd_stci      (lane1_vd_stci),
    .l1_vd_ctci      (lane1_vd_ctci),
    .tw_req          (tw_req),
    .tw_table        (tw_table),
    .tw_way          (tw_way),
    .tw_index        (tw_index),
    .tw_data         (tw_data),
    .tw_ack          (tw_ack),
    .mode_wr_valid   (mode_wr_valid),
    .mode_wr_gvf     (mode_wr_gvf),
    .mode_wr_mode    (mode_wr_mode),
    .cw_valid        (cw_valid),
    .cw_index        (cw_index),
    .cw_data         (cw_data),
    .cr_index        (cr_index),
    .cr_data         (cr_data),
    .sweep_valid     (sweep_valid),
    .sweep_addr      (sweep_addr)
  );

  // Tag mode writes go to the lane that owns the VF
  assign lane0_mode_wr_valid = mode_wr_valid & ~mode_wr_gvf[7];
  assign lane1_mode_wr_valid = mode_wr_valid & mode_wr_gvf[7];

  // ----------------------------------------------------------------------
  // Lane 0
  // ----------------------------------------------------------------------

  txas_lane #(
    .LANE (0)
  ) u_lane0 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .sweep_busy    (sweep_busy),
    .s_tdata       (sch0_tdata),
    .s_tkeep       (sch0_tkeep),
    .s_tlast       (sch0_tlast),
    .s_tuser       (sch0_tuser),
    .s_tvalid      (sch0_tvalid),
    .s_tready      (lane0_tready),
    .m_tdata       (mac0_tdata),
    .m_tkeep       (mac0_tkeep),
    .m_tlast       (mac0_tlast),
    .m_tuser       (mac0_tuser),
    .m_tvalid      (lane0_tvalid),
    .m_tready      (mac0_tready),
    .lk_req_valid  (lane0_lk_req_valid),
    .lk_req_vf     (lane0_lk_req_vf),
    .lk_req_sa     (lane0_lk_req_sa),
    .lk_req_vid    (lane0_lk_req_vid),
    .lk_req_etype  (lane0_lk_req_etype),
    .lk_req_form   (lane0_lk_req_form),
    .lk_req_mode   (lane0_lk_req_mode),
    .vd_valid      (lane0_vd_valid),
    .vd_kind       (lane0_vd_kind),
    .vd_op         (lane0_vd_op),
    .vd_stci       (lane0_vd_stci),
    .vd_ctci       (lane0_vd_ctci),
    .mode_wr_valid (lane0_mode_wr_valid),
    .mode_wr_vf    (mode_wr_gvf[6:0]),
    .mode_wr_mode  (mode_wr_mode),
    .bubble_req    (bubble_req[0]),
    .cu_valid      (lane0_cu_valid),
    .cu_vf         (lane0_cu_vf),
    .cu_kind       (lane0_cu_kind),
    .cu_bytes      (lane0_cu_bytes)
  );

  txas_counters u_counters0 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .cu_valid    (lane0_cu_valid),
    .cu_vf       (lane0_cu_vf),
    .cu_kind     (lane0_cu_kind),
    .cu_bytes    (lane0_cu_bytes),
    .cr_req      (lane0_cr_req),
    .cr_bank     (lane0_cr_bank),
    .cr_vf       (lane0_cr_vf),
    .cr_ack      (lane0_cr_ack),
    .cr_data     (lane0_cr_data),
    .sweep_valid (sweep_valid),
    .sweep_addr  (sweep_addr)
  );

  // ----------------------------------------------------------------------
  // Lane 1
  // ----------------------------------------------------------------------

  txas_lane #(
    .LANE (1)
  ) u_lane1 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .sweep_busy    (sweep_busy),
    .s_tdata       (sch1_tdata),
    .s_tkeep       (sch1_tkeep),
    .s_tlast       (sch1_tlast),
    .s_tuser       (sch1_tuser),
    .s_tvalid      (sch1_tvalid),
    .s_tready      (lane1_tready),
    .m_tdata       (mac1_tdata),
    .m_tkeep       (mac1_tkeep),
    .m_tlast       (mac1_tlast),
    .m_tuser       (mac1_tuser),
    .m_tvalid      (lane1_tvalid),
    .m_tready      (mac1_tready),
    .lk_req_valid  (lane1_lk_req_valid),
    .lk_req_vf     (lane1_lk_req_vf),
    .lk_req_sa     (lane1_lk_req_sa),
    .lk_req_vid    (lane1_lk_req_vid),
    .lk_req_etype  (lane1_lk_req_etype),
    .lk_req_form   (lane1_lk_req_form),
    .lk_req_mode   (lane1_lk_req_mode),
    .vd_valid      (lane1_vd_valid),
    .vd_kind       (lane1_vd_kind),
    .vd_op         (lane1_vd_op),
    .vd_stci       (lane1_vd_stci),
    .vd_ctci       (lane1_vd_ctci),
    .mode_wr_valid (lane1_mode_wr_valid),
    .mode_wr_vf    (mode_wr_gvf[6:0]),
    .mode_wr_mode  (mode_wr_mode),
    .bubble_req    (bubble_req[1]),
    .cu_valid      (lane1_cu_valid),
    .cu_vf         (lane1_cu_vf),
    .cu_kind       (lane1_cu_kind),
    .cu_bytes      (lane1_cu_bytes)
  );

  txas_counters u_counters1 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .cu_valid    (lane1_cu_valid),
    .cu_vf       (lane1_cu_vf),
    .cu_kind     (lane1_cu_kind),
    .cu_bytes    (lane1_cu_bytes),
    .cr_req      (lane1_cr_req),
    .cr_bank     (lane1_cr_bank),
    .cr_vf       (lane1_cr_vf),
    .cr_ack      (lane1_cr_ack),
    .cr_data     (lane1_cr_data),
    .sweep_valid (sweep_valid),
    .sweep_addr  (sweep_addr)
  );

  // ----------------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------------

  // Chains are stitched by the flow
  assign scan_out = 16'd0;

endmodule
