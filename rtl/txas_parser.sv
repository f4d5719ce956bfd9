// ----------------------------------------------------------------------
// txas_parser.sv
// First-beat header parse and lookup request
// ----------------------------------------------------------------------

module txas_parser (
  input  logic         clk,
  input  logic         rst_n,

  // First beat as it leaves the input slice
  input  logic         start,
  input  logic         last,
  input  logic [5:0]   count,
  input  logic [6:0]   vf,
  input  logic [1:0]   mode,
  input  logic [95:0]  header,

  // Lookup request
  output logic         lk_req_valid,
  output logic [6:0]   lk_req_vf,
  output logic [47:0]  lk_req_sa,
  output logic [11:0]  lk_req_vid,
  output logic [15:0]  lk_req_etype,
  output logic [2:0]   lk_req_form,
  output logic [1:0]   lk_req_mode
);

  // ------------------------------------------------------------------
  // Encodings
  // ------------------------------------------------------------------

  localparam logic [2:0] FORM_UNTAGGED = 3'd0;
  localparam logic [2:0] FORM_PRIORITY = 3'd1;
  localparam logic [2:0] FORM_CTAGGED  = 3'd2;
  localparam logic [2:0] FORM_STAGGED  = 3'd3;
  localparam logic [2:0] FORM_MULTI    = 3'd4;
  localparam logic [2:0] FORM_RUNT     = 3'd5;

  localparam logic [15:0] TPID_CTAG    = 16'h8100;
  localparam logic [15:0] TPID_STAG    = 16'h88A8;

  // ------------------------------------------------------------------
  // Header fields, bytes 6 to 17
  // ------------------------------------------------------------------

  logic [47:0] source_address;
  logic [15:0] outer_tpid;
  logic [11:0] outer_vid;
  logic [15:0] inner_tpid;

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      source_address[47 - 8 * index -: 8] = header[8 * index +: 8];
    end
  end

  assign outer_tpid = {header[55:48], header[63:56]};
  assign outer_vid  = {header[67:64], header[79:72]};
  assign inner_tpid = {header[87:80], header[95:88]};

  // ------------------------------------------------------------------
  // Tag form
  // ------------------------------------------------------------------

  logic        outer_tag;
  logic        inner_tag;
  logic        runt;
  logic [2:0]  form;
  logic [11:0] checked_vid;
  logic [15:0] ethertype;

  assign outer_tag = (outer_tpid == TPID_CTAG) || (outer_tpid == TPID_STAG);
  assign inner_tag = (inner_tpid == TPID_CTAG) || (inner_tpid == TPID_STAG);

  // Only a one-beat frame can be short
  assign runt = last && ((count < 6'd14) || (outer_tag && (count < 6'd18)));

  always_comb begin
    if (runt) begin
      form = FORM_RUNT;
    end else if (!outer_tag) begin
      form = FORM_UNTAGGED;
    end else if (inner_tag) begin
      form = FORM_MULTI;
    end else if (outer_tpid == TPID_STAG) begin
      form = FORM_STAGGED;
    end else if (outer_vid == 12'd0) begin
      form = FORM_PRIORITY;
    end else begin
      form = FORM_CTAGGED;
    end
  end

  assign checked_vid = (form == FORM_CTAGGED) ? outer_vid : 12'd0;
  assign ethertype   = outer_tag ? inner_tpid : outer_tpid;

  // ------------------------------------------------------------------
  // Request register
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_req_valid <= 1'b0;
    end else begin
      lk_req_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      lk_req_vf    <= vf;
      lk_req_sa    <= source_address;
      lk_req_vid   <= checked_vid;
      lk_req_etype <= ethertype;
      lk_req_form  <= form;
      lk_req_mode  <= mode;
    end
  end

endmodule
