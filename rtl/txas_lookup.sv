// ----------------------------------------------------------------------
// txas_lookup.sv
// Shared lookup engine and verdict for both lanes
// ----------------------------------------------------------------------

module txas_lookup #(
  parameter int MAC_WAYS = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          scan_mode,

  // Lane 0 request and verdict
  input  logic          l0_lk_req_valid,
  input  logic [6:0]    l0_lk_req_vf,
  input  logic [47:0]   l0_lk_req_sa,
  input  logic [11:0]   l0_lk_req_vid,
  input  logic [15:0]   l0_lk_req_etype,
  input  logic [2:0]    l0_lk_req_form,
  input  logic [1:0]    l0_lk_req_mode,
  output logic          l0_vd_valid,
  output logic [1:0]    l0_vd_kind,
  output logic [1:0]    l0_vd_op,
  output logic [15:0]   l0_vd_stci,
  output logic [15:0]   l0_vd_ctci,

  // Lane 1 request and verdict
  input  logic          l1_lk_req_valid,
  input  logic [6:0]    l1_lk_req_vf,
  input  logic [47:0]   l1_lk_req_sa,
  input  logic [11:0]   l1_lk_req_vid,
  input  logic [15:0]   l1_lk_req_etype,
  input  logic [2:0]    l1_lk_req_form,
  input  logic [1:0]    l1_lk_req_mode,
  output logic          l1_vd_valid,
  output logic [1:0]    l1_vd_kind,
  output logic [1:0]    l1_vd_op,
  output logic [15:0]   l1_vd_stci,
  output logic [15:0]   l1_vd_ctci,

  // Table write
  input  logic          tw_req,
  input  logic [1:0]    tw_table,
  input  logic [2:0]    tw_way,
  input  logic [7:0]    tw_index,
  input  logic [127:0]  tw_data,
  output logic          tw_ack,

  // Tag mode write to the lanes
  output logic          mode_wr_valid,
  output logic [7:0]    mode_wr_gvf,
  output logic [1:0]    mode_wr_mode,

  // Class table
  input  logic          cw_valid,
  input  logic [3:0]    cw_index,
  input  logic [31:0]   cw_data,
  input  logic [3:0]    cr_index,
  output logic [31:0]   cr_data,

  // Post-reset sweep
  input  logic          sweep_valid,
  input  logic [7:0]    sweep_addr
);

  // ----------------------------------------------------------------------
  // Encodings
  // ----------------------------------------------------------------------

  localparam logic [2:0] FORM_UNTAGGED    = 3'd0;
  localparam logic [2:0] FORM_PRIORITY    = 3'd1;
  localparam logic [2:0] FORM_C_TAGGED    = 3'd2;
  localparam logic [2:0] FORM_RUNT        = 3'd5;

  localparam logic [1:0] MODE_TRANSPARENT = 2'd0;
  localparam logic [1:0] MODE_INSERT_ONE  = 2'd1;
  localparam logic [1:0] MODE_INSERT_TWO  = 2'd2;
  localparam logic [1:0] MODE_STRIP       = 2'd3;

  localparam logic [1:0] KIND_PASS        = 2'd0;
  localparam logic [1:0] KIND_SPOOF       = 2'd1;
  localparam logic [1:0] KIND_TAG         = 2'd2;

  localparam logic [1:0] OP_NONE          = 2'd0;
  localparam logic [1:0] OP_INSERT_C      = 2'd1;
  localparam logic [1:0] OP_INSERT_S_C    = 2'd2;
  localparam logic [1:0] OP_STRIP         = 2'd3;

  localparam logic [1:0] TABLE_MAC        = 2'd0;
  localparam logic [1:0] TABLE_VLAN       = 2'd1;
  localparam logic [1:0] TABLE_POLICY     = 2'd2;

  localparam int         VLAN_WAYS        = 4;
  localparam int         MAC_PAIRS        = (MAC_WAYS + 1) / 2;
  localparam int         VLAN_PAIRS       = VLAN_WAYS / 2;

  typedef struct packed {
    logic [47:0] sa;
    logic [7:0]  gvf;
    logic [11:0] vid;
    logic [2:0]  form;
    logic [1:0]  mode;
    logic [15:0] class_match;
  } request_t;

  // Request fields used after the compare
  typedef struct packed {
    logic [2:0]  form;
    logic [1:0]  mode;
    logic [15:0] class_match;
  } frame_t;

  function automatic logic [7:0] mac_hash(input logic [47:0] sa, input logic [7:0] gvf);
    mac_hash = sa[47:40] ^ sa[39:32] ^ sa[31:24] ^ sa[23:16] ^ sa[15:8] ^ sa[7:0] ^ gvf;
  endfunction

  function automatic logic [7:0] vlan_hash(input logic [11:0] vid, input logic [7:0] gvf);
    vlan_hash = vid[7:0] ^ {4'b0000, vid[11:8]} ^ gvf;
  endfunction

  // ----------------------------------------------------------------------
  // Hash stage
  // ----------------------------------------------------------------------

  logic [1:0]   lane_valid;
  request_t     lane_request    [2];
  logic [7:0]   lane_mac_index  [2];
  logic [7:0]   lane_vlan_index [2];
  logic [15:0]  l0_class_match;
  logic [15:0]  l1_class_match;

  txas_class_table u_class_table (
    .clk      (clk),
    .rst_n    (rst_n),
    .cw_valid (cw_valid),
    .cw_index (cw_index),
    .cw_data  (cw_data),
    .cr_index (cr_index),
    .cr_data  (cr_data),
    .l0_etype (l0_lk_req_etype),
    .l1_etype (l1_lk_req_etype),
    .l0_match (l0_class_match),
    .l1_match (l1_class_match)
  );

  assign lane_valid = {l1_lk_req_valid, l0_lk_req_valid};

  // Checked VID is zero unless C-tagged
  always_comb begin
    lane_request[0].sa          = l0_lk_req_sa;
    lane_request[0].gvf         = {1'b0, l0_lk_req_vf};
    lane_request[0].vid         = (l0_lk_req_form == FORM_C_TAGGED) ? l0_lk_req_vid : 12'd0;
    lane_request[0].form        = l0_lk_req_form;
    lane_request[0].mode        = l0_lk_req_mode;
    lane_request[0].class_match = l0_class_match;

    lane_request[1].sa          = l1_lk_req_sa;
    lane_request[1].gvf         = {1'b1, l1_lk_req_vf};
    lane_request[1].vid         = (l1_lk_req_form == FORM_C_TAGGED) ? l1_lk_req_vid : 12'd0;
    lane_request[1].form        = l1_lk_req_form;
    lane_request[1].mode        = l1_lk_req_mode;
    lane_request[1].class_match = l1_class_match;

    for (int lane = 0; lane < 2; lane++) begin
      lane_mac_index[lane]  = mac_hash(lane_request[lane].sa, lane_request[lane].gvf);
      lane_vlan_index[lane] = vlan_hash(lane_request[lane].vid, lane_request[lane].gvf);
    end
  end

  // ----------------------------------------------------------------------
  // Slot arbiter
  // ----------------------------------------------------------------------

  // Phase 0 is the lane 0 slot
  logic          phase;
  logic          next_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  assign next_lane = ~phase;

  // A request that misses the coming slot waits one cycle. Only the lane
  // that owns the current slot can miss, so one register serves both.
  logic          wait_valid;
  logic          wait_lane;
  request_t      wait_request;
  logic [7:0]    wait_mac_index;
  logic [7:0]    wait_vlan_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
    end else begin
      wait_valid <= lane_valid[phase];
    end
  end

  always_ff @(posedge clk) begin
    if (lane_valid[phase]) begin
      wait_lane       <= phase;
      wait_request    <= lane_request[phase];
      wait_mac_index  <= lane_mac_index[phase];
      wait_vlan_index <= lane_vlan_index[phase];
    end
  end

  // Slot choice
  logic          lookup_take;
  request_t      lookup_request;
  logic [7:0]    lookup_mac_index;
  logic [7:0]    lookup_vlan_index;
  logic          write_take;

  always_comb begin
    if (wait_valid) begin
      lookup_request    = wait_request;
      lookup_mac_index  = wait_mac_index;
      lookup_vlan_index = wait_vlan_index;
    end else begin
      lookup_request    = lane_request[next_lane];
      lookup_mac_index  = lane_mac_index[next_lane];
      lookup_vlan_index = lane_vlan_index[next_lane];
    end
  end

  assign lookup_take = !sweep_valid && (wait_valid || lane_valid[next_lane]);
  assign write_take  = !sweep_valid && !lookup_take && tw_req && !tw_ack;

  // ----------------------------------------------------------------------
  // SRAM access registers
  // ----------------------------------------------------------------------

  logic [MAC_WAYS-1:0]   mac_ce_next;
  logic [MAC_WAYS-1:0]   mac_we_next;
  logic [VLAN_WAYS-1:0]  vlan_ce_next;
  logic [VLAN_WAYS-1:0]  vlan_we_next;
  logic                  policy_ce_next;
  logic                  policy_we_next;
  logic [7:0]            mac_addr_next;
  logic [7:0]            vlan_addr_next;
  logic [7:0]            policy_addr_next;

  always_comb begin
    mac_ce_next      = '0;
    mac_we_next      = '0;
    vlan_ce_next     = '0;
    vlan_we_next     = '0;
    policy_ce_next   = 1'b0;
    policy_we_next   = 1'b0;
    mac_addr_next    = lookup_mac_index;
    vlan_addr_next   = lookup_vlan_index;
    policy_addr_next = lookup_request.gvf;

    if (sweep_valid) begin
      mac_ce_next      = '1;
      mac_we_next      = '1;
      vlan_ce_next     = '1;
      vlan_we_next     = '1;
      policy_ce_next   = 1'b1;
      policy_we_next   = 1'b1;
      mac_addr_next    = sweep_addr;
      vlan_addr_next   = sweep_addr;
      policy_addr_next = sweep_addr;
    end else if (lookup_take) begin
      mac_ce_next      = '1;
      vlan_ce_next     = '1;
      policy_ce_next   = 1'b1;
    end else if (write_take) begin
      mac_addr_next    = tw_index;
      vlan_addr_next   = tw_index;
      policy_addr_next = tw_index;
      case (tw_table)
        TABLE_MAC: begin
          for (int way = 0; way < MAC_WAYS; way++) begin
            mac_ce_next[way] = (int'(tw_way) == way);
            mac_we_next[way] = (int'(tw_way) == way);
          end
        end
        TABLE_VLAN: begin
          for (int way = 0; way < VLAN_WAYS; way++) begin
            vlan_ce_next[way] = (int'(tw_way) == way);
            vlan_we_next[way] = (int'(tw_way) == way);
          end
        end
        TABLE_POLICY: begin
          policy_ce_next = 1'b1;
          policy_we_next = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  logic                  access_lookup;
  logic                  access_sweep;
  logic                  access_lane;
  request_t              access_request;
  logic [MAC_WAYS-1:0]   mac_ce;
  logic [MAC_WAYS-1:0]   mac_we;
  logic [VLAN_WAYS-1:0]  vlan_ce;
  logic [VLAN_WAYS-1:0]  vlan_we;
  logic                  policy_ce;
  logic                  policy_we;
  logic [7:0]            mac_addr;
  logic [7:0]            vlan_addr;
  logic [7:0]            policy_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_lookup <= 1'b0;
      access_sweep  <= 1'b0;
      mac_ce        <= '0;
      mac_we        <= '0;
      vlan_ce       <= '0;
      vlan_we       <= '0;
      policy_ce     <= 1'b0;
      policy_we     <= 1'b0;
      tw_ack        <= 1'b0;
      mode_wr_valid <= 1'b0;
    end else begin
      access_lookup <= lookup_take;
      access_sweep  <= sweep_valid;
      mac_ce        <= mac_ce_next;
      mac_we        <= mac_we_next;
      vlan_ce       <= vlan_ce_next;
      vlan_we       <= vlan_we_next;
      policy_ce     <= policy_ce_next;
      policy_we     <= policy_we_next;
      tw_ack        <= write_take;
      mode_wr_valid <= sweep_valid || (write_take && tw_table == TABLE_POLICY);
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_take) begin
      access_lane    <= next_lane;
      access_request <= lookup_request;
    end
    if (sweep_valid || lookup_take || write_take) begin
      mac_addr    <= mac_addr_next;
      vlan_addr   <= vlan_addr_next;
      policy_addr <= policy_addr_next;
    end
  end

  // Tag mode goes to the lanes at the edge that writes the policy entry.
  // The sweep clears the lane copies together with the policy table.
  always_ff @(posedge clk) begin
    if (sweep_valid) begin
      mode_wr_gvf  <= sweep_addr;
      mode_wr_mode <= MODE_TRANSPARENT;
    end else if (write_take) begin
      mode_wr_gvf  <= tw_index;
      mode_wr_mode <= tw_data[49:48];
    end
  end

  // ----------------------------------------------------------------------
  // SRAMs
  // ----------------------------------------------------------------------

  // Write data comes straight from the register core, which holds it
  // through the ack cycle.
  logic [63:0]   mac_wdata;
  logic [31:0]   vlan_wdata;
  logic [127:0]  policy_wdata;

  assign mac_wdata    = access_sweep ? 64'd0  : tw_data[63:0];
  assign vlan_wdata   = access_sweep ? 32'd0  : tw_data[31:0];
  assign policy_wdata = access_sweep ? 128'd0 : tw_data;

  // Reserved entry bits are read but never used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]   mac_rdata  [MAC_WAYS];
  logic [31:0]   vlan_rdata [VLAN_WAYS];
  logic [127:0]  policy_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar way = 0; way < MAC_WAYS; way++) begin : g_mac_way
    txas_sram_mac u_sram_mac (
      .clk       (clk),
      .scan_en   (scan_en),
      .scan_mode (scan_mode),
      .ce        (mac_ce[way]),
      .we        (mac_we[way]),
      .addr      (mac_addr),
      .wdata     (mac_wdata),
      .rdata     (mac_rdata[way])
    );
  end

  for (genvar way = 0; way < VLAN_WAYS; way++) begin : g_vlan_way
    txas_sram_vlan u_sram_vlan (
      .clk       (clk),
      .scan_en   (scan_en),
      .scan_mode (scan_mode),
      .ce        (vlan_ce[way]),
      .we        (vlan_we[way]),
      .addr      (vlan_addr),
      .wdata     (vlan_wdata),
      .rdata     (vlan_rdata[way])
    );
  end

  txas_sram_policy u_sram_policy (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .ce        (policy_ce),
    .we        (policy_we),
    .addr      (policy_addr),
    .wdata     (policy_wdata),
    .rdata     (policy_rdata)
  );

  // ----------------------------------------------------------------------
  // Way compare in the read cycle
  // ----------------------------------------------------------------------

  logic          fetch_valid;
  logic          fetch_lane;
  frame_t        fetch_frame;

  // Ways 2k and 2k+1 stand as a facing pair with their pins on one
  // channel. Each pair has its own copy of the comparand, so that the
  // compare sits beside its macros, and synthesis must keep the equal
  // copies apart.
  logic [MAC_PAIRS-1:0][47:0]   fetch_mac_sa;
  logic [MAC_PAIRS-1:0][7:0]    fetch_mac_gvf;
  logic [VLAN_PAIRS-1:0][11:0]  fetch_vlan_vid;
  logic [VLAN_PAIRS-1:0][7:0]   fetch_vlan_gvf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= access_lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (access_lookup) begin
      fetch_lane              <= access_lane;
      fetch_frame.form        <= access_request.form;
      fetch_frame.mode        <= access_request.mode;
      fetch_frame.class_match <= access_request.class_match;
    end
  end

  // The copies load in every cycle, so no load enable runs along the row.
  // Only the read cycle after a lookup uses them.
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < MAC_PAIRS; pair++) begin
      fetch_mac_sa[pair]  <= access_request.sa;
      fetch_mac_gvf[pair] <= access_request.gvf;
    end
    for (int pair = 0; pair < VLAN_PAIRS; pair++) begin
      fetch_vlan_vid[pair] <= access_request.vid;
      fetch_vlan_gvf[pair] <= access_request.gvf;
    end
  end

  // Entry against comparand
  logic [MAC_WAYS-1:0]   read_mac_hit;
  logic [VLAN_WAYS-1:0]  read_vlan_hit;

  always_comb begin
    for (int way = 0; way < MAC_WAYS; way++) begin
      read_mac_hit[way] = mac_rdata[way][56]
                       && mac_rdata[way][55:48] == fetch_mac_gvf[way / 2]
                       && mac_rdata[way][47:0]  == fetch_mac_sa[way / 2];
    end
    for (int way = 0; way < VLAN_WAYS; way++) begin
      read_vlan_hit[way] = vlan_rdata[way][20]
                        && vlan_rdata[way][19:12] == fetch_vlan_gvf[way / 2]
                        && vlan_rdata[way][11:0]  == fetch_vlan_vid[way / 2];
    end
  end

  // Hits and policy are captured only after a lookup read, because the
  // macro output is unusable after an idle or write cycle.
  logic                  entry_valid;
  logic                  entry_lane;
  frame_t                entry_frame;
  logic [MAC_WAYS-1:0]   entry_mac_hit;
  logic [VLAN_WAYS-1:0]  entry_vlan_hit;
  logic [49:0]           entry_policy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      entry_lane     <= fetch_lane;
      entry_frame    <= fetch_frame;
      entry_mac_hit  <= read_mac_hit;
      entry_vlan_hit <= read_vlan_hit;
      entry_policy   <= policy_rdata[49:0];
    end
  end

  // ----------------------------------------------------------------------
  // Way OR and policy decode
  // ----------------------------------------------------------------------

  logic          check_valid;
  logic          check_lane;
  logic [2:0]    check_form;
  logic [1:0]    check_mode;
  logic          check_spoof_pass;
  logic          check_vlan_pass;
  logic          check_mode_match;
  logic          check_class_pass;
  logic [15:0]   check_stci;
  logic [15:0]   check_ctci;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      check_lane       <= entry_lane;
      check_form       <= entry_frame.form;
      check_mode       <= entry_frame.mode;
      check_spoof_pass <= |entry_mac_hit;
      check_vlan_pass  <= |entry_vlan_hit;
      check_mode_match <= entry_frame.mode == entry_policy[49:48];
      check_class_pass <= |(entry_frame.class_match & entry_policy[47:32]);
      check_stci       <= entry_policy[15:0];
      check_ctci       <= entry_policy[31:16];
    end
  end

  // ----------------------------------------------------------------------
  // Verdict
  // ----------------------------------------------------------------------

  logic          tag_pass;
  logic [1:0]    verdict_kind;
  logic [1:0]    verdict_op;

  // Tag table, travelling mode
  always_comb begin
    case (check_mode)
      MODE_TRANSPARENT: begin
        tag_pass = (check_form == FORM_UNTAGGED || check_form == FORM_PRIORITY || check_form == FORM_C_TAGGED)
                && check_vlan_pass;
      end
      MODE_INSERT_ONE, MODE_INSERT_TWO: begin
        tag_pass = check_form == FORM_UNTAGGED;
      end
      default: begin
        tag_pass = check_form == FORM_UNTAGGED || check_form == FORM_PRIORITY;
      end
    endcase
  end

  // Checks in order
  always_comb begin
    if (check_form == FORM_RUNT) begin
      verdict_kind = KIND_TAG;
    end else if (!check_spoof_pass) begin
      verdict_kind = KIND_SPOOF;
    end else if (!check_mode_match || !tag_pass || !check_class_pass) begin
      verdict_kind = KIND_TAG;
    end else begin
      verdict_kind = KIND_PASS;
    end
  end

  always_comb begin
    case (check_mode)
      MODE_INSERT_ONE: verdict_op = OP_INSERT_C;
      MODE_INSERT_TWO: verdict_op = OP_INSERT_S_C;
      MODE_STRIP:      verdict_op = (check_form == FORM_PRIORITY) ? OP_STRIP : OP_NONE;
      default:         verdict_op = OP_NONE;
    endcase
  end

  // ----------------------------------------------------------------------
  // Verdict registers, one set a lane
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l0_vd_valid <= 1'b0;
      l1_vd_valid <= 1'b0;
    end else begin
      l0_vd_valid <= check_valid && !check_lane;
      l1_vd_valid <= check_valid && check_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid && !check_lane) begin
      l0_vd_kind <= verdict_kind;
      l0_vd_op   <= verdict_op;
      l0_vd_stci <= check_stci;
      l0_vd_ctci <= check_ctci;
    end
    if (check_valid && check_lane) begin
      l1_vd_kind <= verdict_kind;
      l1_vd_op   <= verdict_op;
      l1_vd_stci <= check_stci;
      l1_vd_ctci <= check_ctci;
    end
  end

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  a_mac_ways : assert property (@(posedge clk) MAC_WAYS >= 4 && MAC_WAYS <= 8);

  // Hits load only after a cycle that read every table
  a_fetch_after_read : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || (!fetch_valid || $past(&mac_ce && !(|mac_we) && &vlan_ce && !(|vlan_we) && policy_ce && !policy_we)));

  // A waiting request leaves before its lane can send another
  a_wait_free : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || (!wait_valid || !lane_valid[wait_lane]));

  a_l0_spacing : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || (!(l0_lk_req_valid && $past(l0_lk_req_valid))));

  a_l1_spacing : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || (!(l1_lk_req_valid && $past(l1_lk_req_valid))));

  // No lookup may meet the sweep, which owns every slot
  a_sweep_alone : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || (!sweep_valid || !(l0_lk_req_valid || l1_lk_req_valid || wait_valid)));

endmodule
