// ----------------------------------------------------------------------
// lockstep_tb.sv
// Release 2.1 and release 4.0 compared port by port
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module lockstep_tb;

  // ====================================================================
  // Settings
  // ====================================================================

  localparam real MGMT_PERIOD     = 4.0;
  localparam real MGMT_PHASE      = 1.37;
  localparam real DRIVE_DELAY     = 0.1;
  localparam int  CORE_RESET_MIN  = 4;
  localparam int  MGMT_RESET_MIN  = 4;
  localparam int  SWEEP_WAIT      = 400;
  localparam int  DRAIN_CYCLES    = 3000;
  localparam int  ACCESS_TIMEOUT  = 4000;
  localparam int  LONG_LOW        = 64;
  localparam int  VF_COUNT        = 6;

  localparam int  REFERENCE = 0;
  localparam int  CHANGED   = 1;

  localparam int  MODE_TRANSPARENT = 0;
  localparam int  MODE_INSERT_ONE  = 1;
  localparam int  MODE_INSERT_TWO  = 2;
  localparam int  MODE_STRIP       = 3;

  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_PARAMS     = 16'h0001;
  localparam logic [15:0] ADDR_STAGE1     = 16'h0002;
  localparam logic [15:0] ADDR_STAGE2     = 16'h0003;
  localparam logic [15:0] ADDR_COUNTER_HI = 16'h0005;
  localparam logic [15:0] ADDR_CLASS      = 16'h0100;
  localparam logic [15:0] ADDR_MAC        = 16'h1000;
  localparam logic [15:0] ADDR_VLAN       = 16'h2000;
  localparam logic [15:0] ADDR_POLICY     = 16'h3000;
  localparam logic [15:0] ADDR_COUNTER    = 16'h4000;

  // Frame forms
  localparam int FORM_UNTAGGED = 0;
  localparam int FORM_PRIORITY = 1;
  localparam int FORM_CTAG     = 2;
  localparam int FORM_STAG     = 3;
  localparam int FORM_DOUBLE   = 4;

  // MAC ready patterns
  localparam int READY_HIGH      = 0;
  localparam int READY_RANDOM    = 1;
  localparam int READY_STRETCHES = 2;
  localparam int READY_ALTERNATE = 3;

  // Reset events
  localparam int RESET_CORE_SKID = 0;
  localparam int RESET_CORE_MAC  = 1;
  localparam int RESET_CORE_ANY  = 2;
  localparam int RESET_MGMT      = 3;
  localparam int RESET_BOTH      = 4;

  // ====================================================================
  // Clocks, resets and ports
  // ====================================================================

  real          core_period = 0.833;
  real          core_high;
  real          core_low;
  logic         core_clk   = 1'b0;
  logic         mgmt_clk   = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         mgmt_rst_n = 1'b0;

  // Inputs, shared by both designs
  logic [255:0] sch_tdata  [2] = '{default: '0};
  logic [31:0]  sch_tkeep  [2] = '{default: '0};
  logic         sch_tlast  [2] = '{default: 1'b0};
  logic [15:0]  sch_tuser  [2] = '{default: '0};
  logic         sch_tvalid [2] = '{default: 1'b0};
  logic         mac_tready [2] = '{default: 1'b1};
  logic         reg_req    = 1'b0;
  logic         reg_we     = 1'b0;
  logic [15:0]  reg_addr   = '0;
  logic [31:0]  reg_wdata  = '0;

  // Outputs of each design
  logic         sch_tready [2][2];
  logic [255:0] mac_tdata  [2][2];
  logic [31:0]  mac_tkeep  [2][2];
  logic         mac_tlast  [2][2];
  logic [15:0]  mac_tuser  [2][2];
  logic         mac_tvalid [2][2];
  logic         reg_ack    [2];
  logic [31:0]  reg_rdata  [2];
  logic [15:0]  scan_out   [2];

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_high = real'(int'(core_period * 1000.0 + 1.0) / 2) / 1000.0;
    core_low  = core_period - core_high;
    forever begin
      #(core_low);
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
    end
  end

  initial begin
    #(MGMT_PHASE);
    forever begin
      #(MGMT_PERIOD / 2.0);
      mgmt_clk = ~mgmt_clk;
    end
  end

  r21_balloch_txas u_release_2_1 (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .mgmt_clk    (mgmt_clk),
    .mgmt_rst_n  (mgmt_rst_n),
    .sch0_tdata  (sch_tdata[0]),
    .sch0_tkeep  (sch_tkeep[0]),
    .sch0_tlast  (sch_tlast[0]),
    .sch0_tuser  (sch_tuser[0]),
    .sch0_tvalid (sch_tvalid[0]),
    .sch0_tready (sch_tready[REFERENCE][0]),
    .sch1_tdata  (sch_tdata[1]),
    .sch1_tkeep  (sch_tkeep[1]),
    .sch1_tlast  (sch_tlast[1]),
    .sch1_tuser  (sch_tuser[1]),
    .sch1_tvalid (sch_tvalid[1]),
    .sch1_tready (sch_tready[REFERENCE][1]),
    .mac0_tdata  (mac_tdata[REFERENCE][0]),
    .mac0_tkeep  (mac_tkeep[REFERENCE][0]),
    .mac0_tlast  (mac_tlast[REFERENCE][0]),
    .mac0_tuser  (mac_tuser[REFERENCE][0]),
    .mac0_tvalid (mac_tvalid[REFERENCE][0]),
    .mac0_tready (mac_tready[0]),
    .mac1_tdata  (mac_tdata[REFERENCE][1]),
    .mac1_tkeep  (mac_tkeep[REFERENCE][1]),
    .mac1_tlast  (mac_tlast[REFERENCE][1]),
    .mac1_tuser  (mac_tuser[REFERENCE][1]),
    .mac1_tvalid (mac_tvalid[REFERENCE][1]),
    .mac1_tready (mac_tready[1]),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack[REFERENCE]),
    .reg_rdata   (reg_rdata[REFERENCE]),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out[REFERENCE])
  );

  balloch_txas u_release_4_0 (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .mgmt_clk    (mgmt_clk),
    .mgmt_rst_n  (mgmt_rst_n),
    .sch0_tdata  (sch_tdata[0]),
    .sch0_tkeep  (sch_tkeep[0]),
    .sch0_tlast  (sch_tlast[0]),
    .sch0_tuser  (sch_tuser[0]),
    .sch0_tvalid (sch_tvalid[0]),
    .sch0_tready (sch_tready[CHANGED][0]),
    .sch1_tdata  (sch_tdata[1]),
    .sch1_tkeep  (sch_tkeep[1]),
    .sch1_tlast  (sch_tlast[1]),
    .sch1_tuser  (sch_tuser[1]),
    .sch1_tvalid (sch_tvalid[1]),
    .sch1_tready (sch_tready[CHANGED][1]),
    .mac0_tdata  (mac_tdata[CHANGED][0]),
    .mac0_tkeep  (mac_tkeep[CHANGED][0]),
    .mac0_tlast  (mac_tlast[CHANGED][0]),
    .mac0_tuser  (mac_tuser[CHANGED][0]),
    .mac0_tvalid (mac_tvalid[CHANGED][0]),
    .mac0_tready (mac_tready[0]),
    .mac1_tdata  (mac_tdata[CHANGED][1]),
    .mac1_tkeep  (mac_tkeep[CHANGED][1]),
    .mac1_tlast  (mac_tlast[CHANGED][1]),
    .mac1_tuser  (mac_tuser[CHANGED][1]),
    .mac1_tvalid (mac_tvalid[CHANGED][1]),
    .mac1_tready (mac_tready[1]),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack[CHANGED]),
    .reg_rdata   (reg_rdata[CHANGED]),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out[CHANGED])
  );

  // Release 2.1's skid and tag modes, read for the counts alone
  logic         skid_head [2];
  logic         skid_tail [2];
  logic         skid_pop  [2];
  logic [255:0] mode_table [2];

  assign skid_head[0]  = u_release_2_1.u_lane0.u_rx_slice.head_valid;
  assign skid_tail[0]  = u_release_2_1.u_lane0.u_rx_slice.tail_valid;
  assign skid_pop[0]   = u_release_2_1.u_lane0.u_rx_slice.pop;
  assign mode_table[0] = u_release_2_1.u_lane0.mode_table;
  assign skid_head[1]  = u_release_2_1.u_lane1.u_rx_slice.head_valid;
  assign skid_tail[1]  = u_release_2_1.u_lane1.u_rx_slice.tail_valid;
  assign skid_pop[1]   = u_release_2_1.u_lane1.u_rx_slice.pop;
  assign mode_table[1] = u_release_2_1.u_lane1.mode_table;

  // ====================================================================
  // Bench state
  // ====================================================================

  typedef struct {
    int          serial;
    int          vf;
    int          mode;
    int          length;
    int          form;
    logic [47:0] sa;
    logic [11:0] vid;
    logic [15:0] ethertype;
    bit          user_noise;
    bit          after_end;
  } frame_t;

  typedef struct {
    int          vf;
    int          mode;
    bit          check_off;
    logic [47:0] sa [2];
    logic [11:0] vid;
    logic [15:0] class_mask;
    logic [15:0] stci;
    logic [15:0] ctci;
  } vf_t;

  typedef struct {
    bit          we;
    logic [15:0] addr;
    logic [31:0] wdata;
  } op_t;

  int              seed         = 1;
  longint          cycle_limit  = 200000;
  longint unsigned rng_state;
  longint          cycle        = 0;
  bit              running      = 1'b0;
  bit              checking     = 1'b0;
  bit              beats_only   = 1'b0;
  bit              failed       = 1'b0;
  longint          compared     = 0;
  int              serial_next  [2] = '{default: 0};

  // Tables
  vf_t             vfs [2][VF_COUNT];
  logic [31:0]     class_plan [16];
  logic [15:0]     ethertypes [$];
  int              mac_ways_used [256];
  int              vlan_ways_used [256];

  // Scheduler side
  bit              traffic      [2] = '{default: 1'b0};
  bit              sending      [2] = '{default: 1'b0};
  frame_t          frame_now    [2];
  int              beat_now     [2];
  int              gap_percent  [2] = '{default: 0};
  int              onebeat_percent [2] = '{default: 10};
  int              long_percent [2] = '{default: 5};
  int              pattern_left [2] = '{default: 0};
  bit              end_accepted [2] = '{default: 1'b0};
  frame_t          inflight     [2][$];

  // MAC side
  int              ready_pattern [2] = '{default: READY_HIGH};
  int              ready_percent [2] = '{default: 100};
  int              ready_left    [2] = '{default: 0};
  int              ready_run     [2] = '{default: 0};
  bit              ready_level   [2] = '{default: 1'b1};
  bit              ready_forced  [2] = '{default: 1'b0};
  int              low_run       [2] = '{default: 0};
  bit              out_open      [2] = '{default: 1'b0};
  int              out_bytes     [2] = '{default: 0};
  int              out_length_in [2] = '{default: 0};
  int              out_mode      [2] = '{default: 0};

  // Register master
  op_t             reg_q [$];
  op_t             op_now;
  bit              op_active    = 1'b0;
  int              op_wait      = 0;

  // Resets
  int              reset_order [$];

  // Counts
  longint          frames_in      [2] = '{default: 0};
  longint          onebeat_frames = 0;
  longint          onebeat_after_end = 0;
  longint          passed_by_mode [4] = '{default: 0};
  longint          dropped_by_mode [4] = '{default: 0};
  longint          tags_added_one = 0;
  longint          tags_added_two = 0;
  longint          tags_removed   = 0;
  longint          lost_to_reset  = 0;
  longint          cut_outputs    = 0;
  longint          reserving_ends = 0;
  longint          plain_insert_ends = 0;
  longint          long_frames    = 0;
  longint          noisy_frames   = 0;
  longint          mac_low_runs   = 0;
  longint          writes_done    = 0;
  longint          reads_done     = 0;
  longint          counter_reads  = 0;
  longint          counter_nonzero = 0;
  longint          back_to_back   = 0;
  longint          core_resets    = 0;
  longint          mgmt_resets    = 0;
  longint          both_resets    = 0;
  longint          resets_skid_one = 0;
  longint          resets_skid_two = 0;
  longint          resets_skid_held = 0;
  longint          resets_mac_low = 0;
  longint          resets_in_access = 0;
  longint          core_minimum   = 0;
  longint          mgmt_minimum   = 0;
  string           missing        = "";

  // ====================================================================
  // Utilities
  // ====================================================================

  function automatic int unsigned rnd();
    rng_state ^= rng_state >> 12;
    rng_state ^= rng_state << 25;
    rng_state ^= rng_state >> 27;
    return 32'((rng_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int rnd_range(input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(rnd() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(rnd() % 100) < percent;
  endfunction

  function automatic logic [7:0] hash_mac(input logic [47:0] sa, input logic [7:0] gvf);
    return sa[47:40] ^ sa[39:32] ^ sa[31:24] ^ sa[23:16] ^ sa[15:8] ^ sa[7:0] ^ gvf;
  endfunction

  function automatic logic [7:0] hash_vlan(input logic [11:0] vid, input logic [7:0] gvf);
    return vid[7:0] ^ {4'b0000, vid[11:8]} ^ gvf;
  endfunction

  function automatic void fail(input string message);
    if (failed) begin
      return;
    end
    failed = 1'b1;
    $display("[%0.3f ns] core cycle %0d: %s", $realtime, cycle, message);
    $display("LOCKSTEP FAIL seed %0d: %s", seed, message);
    $error("lockstep run failed");
    $finish;
  endfunction

  // ====================================================================
  // Port comparison
  // ====================================================================

  function automatic string hex_text(input logic [255:0] value, input int width);
    string text;
    text = "";
    for (int digit = (width + 3) / 4 - 1; digit >= 0; digit--) begin
      text = {text, $sformatf("%h", value[4 * digit +: 4])};
    end
    return text;
  endfunction

  // A beat port of a lane (lane 0 or 1) is reported with that lane's
  // valid, so that a difference outside a beat is seen as such
  function automatic void compare_port(input string name, input int width, input logic [255:0] reference,
                                       input logic [255:0] changed, input string moment, input int lane);
    if (reference !== changed && !failed) begin
      $display("[%0.3f ns] core cycle %0d, %s: %s differs", $realtime, cycle, moment, name);
      $display("  release 2.1  %s", hex_text(reference, width));
      $display("  release 4.0  %s", hex_text(changed, width));
      if (lane >= 0) begin
        $display("  mac%0d_tvalid %b, tlast %b, tkeep %h, tuser %h in release 2.1", lane, mac_tvalid[REFERENCE][lane],
                 mac_tlast[REFERENCE][lane], mac_tkeep[REFERENCE][lane], mac_tuser[REFERENCE][lane]);
      end
      fail($sformatf("%s differs at %0.3f ns (%s)", name, $realtime, moment));
    end
  endfunction

  // Bytes that a beat's tkeep marks
  function automatic logic [255:0] kept_bytes(input logic [255:0] data, input logic [31:0] keep);
    logic [255:0] kept;
    for (int i = 0; i < 32; i++) begin
      kept[8 * i +: 8] = keep[i] === 1'b1 ? data[8 * i +: 8] : 8'd0;
    end
    return kept;
  endfunction

  function automatic void compare_outputs(input string moment);
    if (!checking) begin
      return;
    end
    compared++;
    for (int l = 0; l < 2; l++) begin
      compare_port($sformatf("sch%0d_tready", l), 1, sch_tready[REFERENCE][l], sch_tready[CHANGED][l], moment, -1);
      compare_port($sformatf("mac%0d_tvalid", l), 1, mac_tvalid[REFERENCE][l], mac_tvalid[CHANGED][l], moment, -1);
      if (!beats_only) begin
        compare_port($sformatf("mac%0d_tlast", l), 1, mac_tlast[REFERENCE][l], mac_tlast[CHANGED][l], moment, l);
        compare_port($sformatf("mac%0d_tkeep", l), 32, mac_tkeep[REFERENCE][l], mac_tkeep[CHANGED][l], moment, l);
        compare_port($sformatf("mac%0d_tuser", l), 16, mac_tuser[REFERENCE][l], mac_tuser[CHANGED][l], moment, l);
        compare_port($sformatf("mac%0d_tdata", l), 256, mac_tdata[REFERENCE][l], mac_tdata[CHANGED][l], moment, l);
      end else if (mac_tvalid[REFERENCE][l] === 1'b1) begin
        compare_port($sformatf("mac%0d_tlast", l), 1, mac_tlast[REFERENCE][l], mac_tlast[CHANGED][l], moment, l);
        compare_port($sformatf("mac%0d_tkeep", l), 32, mac_tkeep[REFERENCE][l], mac_tkeep[CHANGED][l], moment, l);
        compare_port($sformatf("mac%0d_tuser", l), 16, mac_tuser[REFERENCE][l], mac_tuser[CHANGED][l], moment, l);
        compare_port($sformatf("mac%0d_tdata kept bytes", l), 256, kept_bytes(mac_tdata[REFERENCE][l],
                     mac_tkeep[REFERENCE][l]), kept_bytes(mac_tdata[CHANGED][l], mac_tkeep[REFERENCE][l]), moment, l);
      end
    end
    compare_port("reg_ack", 1, reg_ack[REFERENCE], reg_ack[CHANGED], moment, -1);
    compare_port("reg_rdata", 32, reg_rdata[REFERENCE], reg_rdata[CHANGED], moment, -1);
    compare_port("scan_out", 16, scan_out[REFERENCE], scan_out[CHANGED], moment, -1);
  endfunction

  // Both edges of both clocks: the rising edge sees the state the edge
  // samples, the falling edge whatever the inputs driven after the rising
  // edge reached combinationally
  always @(posedge core_clk) compare_outputs("core_clk rising");
  always @(negedge core_clk) compare_outputs("core_clk falling");
  always @(posedge mgmt_clk) compare_outputs("mgmt_clk rising");
  always @(negedge mgmt_clk) compare_outputs("mgmt_clk falling");

  // The pin gating acts at the reset edges themselves
  always @(negedge core_rst_n) begin
    if (running) begin
      note_core_reset();
    end
    #0.001;
    compare_outputs("core_rst_n fell");
    for (int l = 0; l < 2; l++) begin
      if (checking && (sch_tready[REFERENCE][l] !== 1'b0 || mac_tvalid[REFERENCE][l] !== 1'b0)) begin
        fail($sformatf("lane %0d ports not gated low when core_rst_n fell", l));
      end
    end
  end

  always @(posedge core_rst_n) begin
    #0.001;
    compare_outputs("core_rst_n rose");
  end

  always @(negedge mgmt_rst_n) begin
    #0.001;
    compare_outputs("mgmt_rst_n fell");
  end

  always @(posedge mgmt_rst_n) begin
    #0.001;
    compare_outputs("mgmt_rst_n rose");
  end

  // ====================================================================
  // Table plan
  // ====================================================================

  function automatic void plan_tables();
    int numbers [2][VF_COUNT];
    numbers[0] = '{0, 1, 2, 3, 64, 127};
    numbers[1] = '{0, 5, 9, 17, 100, 127};
    class_plan = '{32'hFFFF_0800, 32'hFFFF_86DD, 32'hFFFF_0806, 32'hFFFF_88F7, 32'hFFFE_8847, 32'hFF00_2200,
                   32'hF000_9000, 32'hFFFF_8906, 32'hFFFF_0842, 32'h0F0F_0303, 32'hFFFF_8809, 32'hFFFF_88CC,
                   32'hFFF0_A5A0, 32'hFFFF_8035, 32'hF800_0000, 32'hFFFF_1234};
    ethertypes = '{16'h0800, 16'h86DD, 16'h0806, 16'h88F7, 16'h8847, 16'h8848, 16'h2201, 16'h9ABC,
                   16'h8906, 16'h0842, 16'h1313, 16'h8809, 16'h88CC, 16'hA5A7, 16'h8035, 16'h0040,
                   16'h1234, 16'hBEEF, 16'h8A88, 16'h0801};
    for (int l = 0; l < 2; l++) begin
      for (int i = 0; i < VF_COUNT; i++) begin
        vfs[l][i].vf         = numbers[l][i];
        vfs[l][i].mode       = (i + l) % 4;
        vfs[l][i].check_off  = (i == 5);
        vfs[l][i].sa[0]      = {rnd(), rnd()} & 48'hFEFF_FFFF_FFFF;
        vfs[l][i].sa[1]      = {rnd(), rnd()} & 48'hFEFF_FFFF_FFFF;
        vfs[l][i].vid        = 12'(rnd_range(1, 4095));
        vfs[l][i].class_mask = 16'(rnd()) | 16'h0001;
        vfs[l][i].stci       = 16'(rnd());
        vfs[l][i].ctci       = {4'(rnd()), 12'(rnd_range(1, 4095))};
      end
    end
  endfunction

  function automatic bit class_allows(input logic [15:0] ethertype, input logic [15:0] mask);
    for (int i = 0; i < 16; i++) begin
      if (mask[i] && ((ethertype ^ class_plan[i][15:0]) & class_plan[i][31:16]) == 16'd0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void push_op(input bit we, input logic [15:0] addr, input logic [31:0] wdata);
    op_t op;
    op.we    = we;
    op.addr  = addr;
    op.wdata = we ? wdata : 32'd0;
    reg_q.push_back(op);
  endfunction

  function automatic void push_policy(input int lane, input int index);
    vf_t entry;
    entry = vfs[lane][index];
    push_op(1'b1, ADDR_STAGE1, {13'd0, entry.check_off, 2'(entry.mode), entry.class_mask});
    push_op(1'b1, ADDR_POLICY + 16'({lane[0], 7'(entry.vf)}), {entry.ctci, entry.stci});
  endfunction

  function automatic void push_mac(input logic [47:0] sa, input logic [7:0] gvf, input bit valid);
    int index;
    int way;
    index = hash_mac(sa, gvf);
    way   = mac_ways_used[index] % 8;
    mac_ways_used[index]++;
    push_op(1'b1, ADDR_STAGE1, {7'd0, valid, gvf, sa[47:32]});
    push_op(1'b1, ADDR_MAC + 16'(256 * way + index), sa[31:0]);
  endfunction

  function automatic void push_vlan(input logic [11:0] vid, input logic [7:0] gvf);
    int index;
    int way;
    index = hash_vlan(vid, gvf);
    way   = vlan_ways_used[index] % 4;
    vlan_ways_used[index]++;
    push_op(1'b1, ADDR_VLAN + 16'(256 * way + index), {11'd0, 1'b1, gvf, vid});
  endfunction

  // Every table entry that the plan holds, after a sweep
  function automatic void push_configuration();
    logic [7:0] gvf;
    for (int i = 0; i < 256; i++) begin
      mac_ways_used[i]  = 0;
      vlan_ways_used[i] = 0;
    end
    for (int i = 0; i < 16; i++) begin
      push_op(1'b1, ADDR_CLASS + 16'(i), class_plan[i]);
    end
    for (int l = 0; l < 2; l++) begin
      for (int i = 0; i < VF_COUNT; i++) begin
        gvf = {l[0], 7'(vfs[l][i].vf)};
        push_policy(l, i);
        push_mac(vfs[l][i].sa[0], gvf, 1'b1);
        push_mac(vfs[l][i].sa[1], gvf, 1'b1);
        push_vlan(12'd0, gvf);
        push_vlan(vfs[l][i].vid, gvf);
      end
    end
  endfunction

  // One access of the kinds that run beside traffic
  function automatic void push_random_op();
    int lane;
    int index;
    lane  = rnd_range(0, 1);
    index = rnd_range(0, VF_COUNT - 1);
    case (rnd_range(0, 9))
      0, 1, 2: begin
        push_op(1'b0, ADDR_COUNTER + 16'(512 * lane + 128 * rnd_range(0, 3) + vfs[lane][index].vf), 32'd0);
        if (chance(50)) begin
          push_op(1'b0, ADDR_COUNTER_HI, 32'd0);
        end
      end
      3: begin
        vfs[lane][index].mode = rnd_range(0, 3);
        push_policy(lane, index);
      end
      4: push_op(1'b1, ADDR_CLASS + 16'(rnd_range(0, 15)), class_plan[rnd_range(0, 15)]);
      5: push_mac(vfs[lane][index].sa[rnd_range(0, 1)], {lane[0], 7'(vfs[lane][index].vf)}, 1'b1);
      6: push_vlan(vfs[lane][index].vid, {lane[0], 7'(vfs[lane][index].vf)});
      7: push_op(1'b0, 16'(rnd_range(0, 5)), 32'd0);
      8: push_op(1'b1, ADDR_STAGE2, rnd());
      default: push_op(1'b0, ADDR_CLASS + 16'(rnd_range(0, 15)), 32'd0);
    endcase
  endfunction

  // ====================================================================
  // Frames
  // ====================================================================

  function automatic int pick_length(input int lane);
    int choice;
    if (chance(onebeat_percent[lane])) begin
      return rnd_range(1, 32);
    end
    if (chance(long_percent[lane])) begin
      return chance(10) ? rnd_range(9000, 16383) : rnd_range(1519, 9600);
    end
    choice = rnd_range(0, 99);
    if (choice < 40) begin
      // Last beats of 25 to 32 bytes, around the reservation limits
      return 32 * rnd_range(1, 8) + rnd_range(25, 32);
    end else if (choice < 70) begin
      return rnd_range(33, 200);
    end
    return rnd_range(201, 1518);
  endfunction

  // A frame that its VF's entries let through, or one that a check refuses
  function automatic frame_t make_frame(input int lane, input int length);
    frame_t frame;
    vf_t    entry;
    int     index;
    index           = rnd_range(0, VF_COUNT - 1);
    entry           = vfs[lane][index];
    frame.serial    = serial_next[lane];
    serial_next[lane] = (serial_next[lane] + 1) % 512;
    frame.vf        = chance(3) ? rnd_range(0, 127) : entry.vf;
    frame.mode      = entry.mode;
    frame.length    = length;
    frame.sa        = entry.sa[rnd_range(0, 1)];
    frame.vid       = 12'd0;
    frame.form      = FORM_UNTAGGED;
    frame.user_noise = chance(30);
    frame.after_end = 1'b0;
    do begin
      frame.ethertype = ethertypes[rnd_range(0, ethertypes.size() - 1)];
    end while (!class_allows(frame.ethertype, entry.class_mask) && !chance(5));
    case (entry.mode)
      MODE_TRANSPARENT: begin
        case (rnd_range(0, 2))
          0:       frame.form = FORM_UNTAGGED;
          1:       frame.form = FORM_PRIORITY;
          default: begin
            frame.form = FORM_CTAG;
            frame.vid  = entry.vid;
          end
        endcase
      end
      MODE_STRIP: frame.form = chance(70) ? FORM_PRIORITY : FORM_UNTAGGED;
      default:    frame.form = FORM_UNTAGGED;
    endcase

    // Faults
    if (chance(15)) begin
      case (rnd_range(0, 6))
        0: frame.sa = {rnd(), rnd()} & 48'hFEFF_FFFF_FFFF;
        1: frame.sa = entry.sa[0] | 48'h0100_0000_0000;
        2: frame.form = FORM_STAG;
        3: frame.form = FORM_DOUBLE;
        4: begin
          frame.form = FORM_CTAG;
          frame.vid  = 12'(rnd_range(1, 4095));
        end
        5: frame.ethertype = 16'hBEEF;
        default: frame.form = FORM_PRIORITY;
      endcase
    end
    return frame;
  endfunction

  function automatic logic [255:0] first_beat(input frame_t frame);
    logic [7:0]   bytes [$];
    logic [255:0] data;
    for (int i = 0; i < 6; i++) begin
      bytes.push_back(8'(rnd()));
    end
    for (int i = 5; i >= 0; i--) begin
      bytes.push_back(frame.sa[8 * i +: 8]);
    end
    case (frame.form)
      FORM_PRIORITY: bytes = {bytes, 8'h81, 8'h00, 8'(rnd()) & 8'hF0, 8'h00};
      FORM_CTAG:     bytes = {bytes, 8'h81, 8'h00, {4'(rnd()), frame.vid[11:8]}, frame.vid[7:0]};
      FORM_STAG:     bytes = {bytes, 8'h88, 8'hA8, 8'(rnd()), 8'(rnd())};
      FORM_DOUBLE:   bytes = {bytes, 8'h88, 8'hA8, 8'(rnd()), 8'(rnd()), 8'h81, 8'h00, 8'(rnd()), 8'(rnd())};
      default: ;
    endcase
    bytes.push_back(frame.ethertype[15:8]);
    bytes.push_back(frame.ethertype[7:0]);
    bytes.push_back(8'(frame.serial));
    for (int i = 0; i < 8; i++) begin
      data[32 * i +: 32] = rnd();
    end
    foreach (bytes[i]) begin
      data[8 * i +: 8] = bytes[i];
    end
    return data;
  endfunction

  // ====================================================================
  // Scheduler side
  // ====================================================================

  task automatic drive_idle(input int lane);
    sch_tvalid[lane] = 1'b0;
    if (chance(50)) begin
      sch_tdata[lane] = {8{rnd()}};
      sch_tkeep[lane] = chance(50) ? rnd() : 32'hFFFF_FFFF >> rnd_range(0, 31);
      sch_tlast[lane] = chance(50);
      sch_tuser[lane] = 16'(rnd());
    end
  endtask

  task automatic drive_beat(input int lane);
    frame_t       frame;
    int           remaining;
    logic [255:0] data;
    frame     = frame_now[lane];
    remaining = frame.length - 32 * beat_now[lane];
    if (beat_now[lane] == 0) begin
      data = first_beat(frame);
    end else begin
      for (int i = 0; i < 8; i++) begin
        data[32 * i +: 32] = rnd();
      end
    end
    sch_tdata[lane]  = data;
    sch_tkeep[lane]  = remaining >= 32 ? 32'hFFFF_FFFF : (32'd1 << remaining) - 32'd1;
    sch_tlast[lane]  = remaining <= 32;
    sch_tuser[lane]  = (beat_now[lane] == 0 || !frame.user_noise) ? {9'(frame.serial), 7'(frame.vf)} : 16'(rnd());
    sch_tvalid[lane] = 1'b1;
  endtask

  // Lengths, gaps and one-beat bursts change every few thousand cycles
  function automatic void next_stream_pattern(input int lane);
    pattern_left[lane] = rnd_range(500, 6000);
    case (rnd_range(0, 5))
      0: begin
        gap_percent[lane]     = 0;
        onebeat_percent[lane] = 60;
        long_percent[lane]    = 0;
      end
      1: begin
        gap_percent[lane]     = 0;
        onebeat_percent[lane] = 5;
        long_percent[lane]    = 10;
      end
      2: begin
        gap_percent[lane]     = rnd_range(30, 70);
        onebeat_percent[lane] = 20;
        long_percent[lane]    = 2;
      end
      default: begin
        gap_percent[lane]     = rnd_range(0, 15);
        onebeat_percent[lane] = 15;
        long_percent[lane]    = 3;
      end
    endcase
  endfunction

  function automatic void frame_accepted(input int lane, input frame_t frame);
    int mode;
    int last_bytes;
    mode       = mode_table[lane][2 * frame.vf +: 2];
    last_bytes = frame.length - 32 * ((frame.length - 1) / 32);
    frames_in[lane]++;
    if (frame.length <= 32) begin
      onebeat_frames++;
      onebeat_after_end += frame.after_end;
    end else if (mode == MODE_INSERT_ONE || mode == MODE_INSERT_TWO) begin
      if ((mode == MODE_INSERT_ONE && last_bytes > 28) || (mode == MODE_INSERT_TWO && last_bytes > 24)) begin
        reserving_ends++;
      end else if (last_bytes > 20) begin
        plain_insert_ends++;
      end
    end
    long_frames  += frame.length > 1518;
    noisy_frames += frame.user_noise && frame.length > 32;
  endfunction

  task automatic lane_input(input int lane);
    bit     accepted;
    frame_t frame;

    // The scheduler restarts its frames with the block
    if (!core_rst_n) begin
      sending[lane]      = 1'b0;
      end_accepted[lane] = 1'b0;
      #(DRIVE_DELAY);
      drive_idle(lane);
      return;
    end

    accepted = sch_tvalid[lane] && sch_tready[REFERENCE][lane] === 1'b1;
    end_accepted[lane] = 1'b0;
    if (accepted) begin
      if (beat_now[lane] == 0) begin
        frame = frame_now[lane];
        frame.mode = mode_table[lane][2 * frame.vf +: 2];
        inflight[lane].push_back(frame);
      end
      if (32 * (beat_now[lane] + 1) >= frame_now[lane].length) begin
        frame_accepted(lane, frame_now[lane]);
        sending[lane]      = 1'b0;
        end_accepted[lane] = 1'b1;
      end else begin
        beat_now[lane]++;
      end
    end

    if (--pattern_left[lane] <= 0) begin
      next_stream_pattern(lane);
    end

    #(DRIVE_DELAY);

    // A refused beat is held
    if (sch_tvalid[lane] && !accepted) begin
      return;
    end
    if (!sending[lane] && traffic[lane] && running) begin
      frame_now[lane] = make_frame(lane, pick_length(lane));
      beat_now[lane]  = 0;
      sending[lane]   = 1'b1;
      if (chance(gap_percent[lane])) begin
        drive_idle(lane);
        return;
      end
      frame_now[lane].after_end = end_accepted[lane] && frame_now[lane].length <= 32;
    end else if (sending[lane] && chance(gap_percent[lane] / 2)) begin
      drive_idle(lane);
      return;
    end
    if (sending[lane]) begin
      drive_beat(lane);
    end else begin
      drive_idle(lane);
    end
  endtask

  // ====================================================================
  // MAC side
  // ====================================================================

  function automatic void next_ready_pattern(input int lane);
    ready_left[lane] = rnd_range(300, 5000);
    case (rnd_range(0, 7))
      0, 1: ready_pattern[lane] = READY_HIGH;
      2, 3: begin
        ready_pattern[lane] = READY_RANDOM;
        ready_percent[lane] = rnd_range(20, 95);
      end
      4, 5, 6: ready_pattern[lane] = READY_STRETCHES;
      default: ready_pattern[lane] = READY_ALTERNATE;
    endcase
  endfunction

  function automatic bit next_ready(input int lane);
    if (ready_forced[lane]) begin
      return 1'b0;
    end
    if (!running) begin
      return 1'b1;
    end
    if (--ready_left[lane] <= 0) begin
      next_ready_pattern(lane);
    end
    case (ready_pattern[lane])
      READY_RANDOM:    return chance(ready_percent[lane]);
      READY_ALTERNATE: return !ready_level[lane];
      READY_STRETCHES: begin
        if (--ready_run[lane] <= 0) begin
          ready_run[lane] = ready_level[lane] ? rnd_range(LONG_LOW, 2000) : rnd_range(10, 400);
          return !ready_level[lane];
        end
        return ready_level[lane];
      end
      default: return 1'b1;
    endcase
  endfunction

  // Output frames are told apart by the serial in tuser[15:7]. Every
  // frame that the lane took before the one that leaves was dropped.
  function automatic void output_started(input int lane, input int serial);
    frame_t frame;
    out_open[lane]  = 1'b1;
    out_bytes[lane] = 0;
    while (inflight[lane].size() > 0) begin
      frame = inflight[lane].pop_front();
      if (frame.serial == serial) begin
        out_length_in[lane] = frame.length;
        out_mode[lane]      = frame.mode;
        return;
      end
      dropped_by_mode[frame.mode]++;
    end
    fail($sformatf("lane %0d output frame with serial %0d that the lane did not take", lane, serial));
  endfunction

  function automatic void output_ended(input int lane);
    int growth;
    growth = out_bytes[lane] - out_length_in[lane];
    passed_by_mode[out_mode[lane]]++;
    out_open[lane] = 1'b0;
    case (growth)
      4:       tags_added_one++;
      8:       tags_added_two++;
      -4:      tags_removed++;
      default: ;
    endcase
  endfunction

  task automatic lane_output(input int lane);
    bit handshake;
    handshake = mac_tvalid[REFERENCE][lane] === 1'b1 && mac_tready[lane];
    if (!core_rst_n) begin
      if (out_open[lane]) begin
        cut_outputs++;
      end
      out_open[lane] = 1'b0;
    end else if (handshake) begin
      if (!out_open[lane]) begin
        output_started(lane, mac_tuser[REFERENCE][lane][15:7]);
      end
      out_bytes[lane] += $countones(mac_tkeep[REFERENCE][lane]);
      if (mac_tlast[REFERENCE][lane]) begin
        output_ended(lane);
      end
    end

    if (!mac_tready[lane]) begin
      low_run[lane]++;
      if (low_run[lane] == LONG_LOW) begin
        mac_low_runs++;
      end
    end else begin
      low_run[lane] = 0;
    end

    #(DRIVE_DELAY);
    ready_level[lane] = next_ready(lane);
    mac_tready[lane]  = ready_level[lane];
  endtask

  always @(posedge core_clk) begin
    cycle++;
    fork
      lane_input(0);
      lane_input(1);
      lane_output(0);
      lane_output(1);
    join
  end

  // ====================================================================
  // Register master
  // ====================================================================

  task automatic raise(input op_t op);
    op_now    = op;
    op_active = 1'b1;
    op_wait   = 0;
    reg_req   = 1'b1;
    reg_we    = op.we;
    reg_addr  = op.addr;
    reg_wdata = op.wdata;
  endtask

  always @(posedge mgmt_clk) begin
    bit acknowledged;
    acknowledged = op_active && reg_ack[REFERENCE] === 1'b1;
    if (acknowledged) begin
      op_active = 1'b0;
      if (op_now.we) begin
        writes_done++;
      end else begin
        reads_done++;
        if (op_now.addr >= ADDR_COUNTER && op_now.addr < ADDR_COUNTER + 16'd1024) begin
          counter_reads++;
          counter_nonzero += reg_rdata[REFERENCE] != 32'd0;
        end
      end
    end else if (op_active && ++op_wait > ACCESS_TIMEOUT) begin
      fail($sformatf("access to %h not acknowledged within %0d mgmt_clk cycles", op_now.addr, ACCESS_TIMEOUT));
    end
    #(DRIVE_DELAY);
    if (!mgmt_rst_n) begin
      reg_req = 1'b0;
    end else if (acknowledged && reg_q.size() > 0 && chance(50)) begin
      // Request held high into the next access
      back_to_back++;
      raise(reg_q.pop_front());
    end else if (acknowledged) begin
      reg_req = 1'b0;
      reg_we  = 1'b0;
    end else if (!op_active && reg_q.size() > 0) begin
      raise(reg_q.pop_front());
    end
  end

  // A management reset drops the request at once. The access is raised
  // again after it, as a driver would retry it.
  always @(negedge mgmt_rst_n) begin
    if (op_active) begin
      reg_q.push_front(op_now);
      op_active = 1'b0;
    end
    reg_req = 1'b0;
  end

  // ====================================================================
  // Resets
  // ====================================================================

  // Each reset falls at a random point of its clock's cycle
  task automatic core_reset_pulse(input int length_cycles);
    #(core_period * real'(rnd_range(5, 90)) / 100.0);
    core_rst_n = 1'b0;
    core_minimum += length_cycles == CORE_RESET_MIN;
    #(core_period * real'(length_cycles));
    core_rst_n = 1'b1;
  endtask

  task automatic mgmt_reset_pulse(input int length_cycles);
    #(MGMT_PERIOD * real'(rnd_range(5, 90)) / 100.0);
    mgmt_rst_n = 1'b0;
    mgmt_minimum += length_cycles == MGMT_RESET_MIN;
    #(MGMT_PERIOD * real'(length_cycles));
    mgmt_rst_n = 1'b1;
  endtask

  function automatic int core_length();
    return chance(75) ? CORE_RESET_MIN : rnd_range(CORE_RESET_MIN + 1, 40);
  endfunction

  function automatic int mgmt_length();
    return chance(75) ? MGMT_RESET_MIN : rnd_range(MGMT_RESET_MIN + 1, 10);
  endfunction

  // Skid state at the fall, the state after the last edge
  function automatic void note_core_reset();
    int entries;
    bit held;
    core_resets++;
    resets_in_access += op_active;
    entries = 0;
    held    = 1'b0;
    for (int l = 0; l < 2; l++) begin
      if (skid_tail[l] === 1'b1) begin
        entries = 2;
      end else if (skid_head[l] === 1'b1 && entries == 0) begin
        entries = 1;
      end
      held |= skid_head[l] === 1'b1 && skid_pop[l] !== 1'b1;
      lost_to_reset += inflight[l].size();
      inflight[l].delete();
    end
    resets_skid_one  += entries == 1;
    resets_skid_two  += entries == 2;
    resets_skid_held += held;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // After a core reset the tables are swept, so the plan is written again,
  // with one access raised in the first cycle after the release
  task automatic after_core_reset();
    reg_q.delete();
    push_op(1'b0, ADDR_STAGE1, 32'd0);
    wait_cycles(SWEEP_WAIT);
    push_configuration();
  endtask

  task automatic reset_event(input int kind);
    int lane;
    int waited;
    case (kind)
      RESET_CORE_SKID: begin
        // In half the events one MAC stalls, so that beats back up into its lane's skid
        lane = rnd_range(0, 1);
        if (chance(50)) begin
          ready_forced[lane] = 1'b1;
        end
        waited = 0;
        do begin
          @(posedge core_clk);
          #(DRIVE_DELAY / 2.0);
          waited++;
        end while (waited < 3000 && !(skid_tail[0] === 1'b1 || skid_tail[1] === 1'b1 ||
                                      (skid_head[0] === 1'b1 && skid_pop[0] !== 1'b1) ||
                                      (skid_head[1] === 1'b1 && skid_pop[1] !== 1'b1)));
        core_reset_pulse(core_length());
        ready_forced[lane] = 1'b0;
        after_core_reset();
      end
      RESET_CORE_MAC: begin
        // MAC ready held low from inside an output frame, through the reset and after it
        lane   = rnd_range(0, 1);
        waited = 0;
        while (waited < 20000 && !(out_open[lane] && mac_tvalid[REFERENCE][lane] === 1'b1)) begin
          @(posedge core_clk);
          waited++;
        end
        ready_forced[lane] = 1'b1;
        wait_cycles(rnd_range(1, 60));
        resets_mac_low += out_open[lane];
        core_reset_pulse(core_length());
        wait_cycles(rnd_range(0, 600));
        ready_forced[lane] = 1'b0;
        after_core_reset();
      end
      RESET_MGMT: begin
        waited = 0;
        while (waited < 2000 && !(op_active && chance(20))) begin
          @(posedge mgmt_clk);
          waited++;
        end
        mgmt_resets++;
        mgmt_reset_pulse(mgmt_length());
        push_op(1'b0, ADDR_ID, 32'd0);
      end
      RESET_BOTH: begin
        both_resets++;
        fork
          core_reset_pulse(core_length());
          mgmt_reset_pulse(mgmt_length());
        join
        after_core_reset();
      end
      default: begin
        core_reset_pulse(core_length());
        after_core_reset();
      end
    endcase
  endtask

  // ====================================================================
  // Main
  // ====================================================================

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycle_limit));
    beats_only = $test$plusargs("beats_only");
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hD1B5_4A32_D192_ED03);
    void'(rnd());
    plan_tables();
    for (int l = 0; l < 2; l++) begin
      next_stream_pattern(l);
      next_ready_pattern(l);
    end
    $display("lockstep seed %0d, %0d cycles, core_clk %0.3f ns, mgmt_clk %0.3f ns", seed, cycle_limit,
             core_period, MGMT_PERIOD);
    fork
      begin
        #(core_period * real'(2 * cycle_limit + 100000));
        fail("watchdog: the run did not end in twice its cycles");
      end
    join_none
    if (beats_only) begin
      $display("mac*_tkeep, tlast and tuser compared only while mac*_tvalid is high, tdata only in kept bytes");
    end

    // Both resets from the start, for at least their minimum lengths
    #(20.0);
    checking = 1'b1;
    #(core_period * 0.37);
    core_rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    running    = 1'b1;
    traffic[0] = 1'b1;
    traffic[1] = 1'b1;
    after_core_reset();

    // Traffic with register accesses beside it and resets between
    fork
      begin
        while (cycle < cycle_limit - DRAIN_CYCLES) begin
          wait_cycles(rnd_range(20, 400));
          if (reg_q.size() < 8) begin
            push_random_op();
          end
        end
      end
      begin
        while (cycle < cycle_limit - DRAIN_CYCLES - 20000) begin
          if (reset_order.size() == 0) begin
            reset_order = '{RESET_CORE_SKID, RESET_CORE_MAC, RESET_CORE_ANY, RESET_MGMT, RESET_BOTH};
            for (int i = reset_order.size() - 1; i > 0; i--) begin
              int other;
              int kind;
              other              = rnd_range(0, i);
              kind               = reset_order[i];
              reset_order[i]     = reset_order[other];
              reset_order[other] = kind;
            end
          end
          wait_cycles(rnd_range(6000, 16000));
          reset_event(reset_order.pop_front());
        end
      end
    join

    // Drain with the MACs ready
    running    = 1'b0;
    traffic[0] = 1'b0;
    traffic[1] = 1'b0;
    while (cycle < cycle_limit || sending[0] || sending[1] || reg_q.size() > 0 || op_active) begin
      @(posedge core_clk);
      if (cycle > cycle_limit + 20 * DRAIN_CYCLES) begin
        fail("the lanes or the register port did not drain");
      end
    end
    wait_cycles(DRAIN_CYCLES / 10);
    for (int l = 0; l < 2; l++) begin
      while (inflight[l].size() > 0) begin
        dropped_by_mode[inflight[l].pop_front().mode]++;
      end
    end
    report();
  end

  function automatic void expect_some(input longint count, input string what);
    if (count == 0) begin
      missing = missing == "" ? what : {missing, ", ", what};
    end
  endfunction

  task automatic report();
    $display("compared %s at %0d instants over %0d core cycles",
             beats_only ? "every port, the MAC beat fields in beats only," : "every output port", compared, cycle);
    $display("frames in: lane 0 %0d, lane 1 %0d; one-beat %0d, of them right after a frame end %0d",
             frames_in[0], frames_in[1], onebeat_frames, onebeat_after_end);
    $display("frames over 1518 bytes %0d, with tuser noise on later beats %0d", long_frames, noisy_frames);
    $display("passed / dropped: transparent %0d / %0d, insert one %0d / %0d, insert two %0d / %0d, strip %0d / %0d",
             passed_by_mode[0], dropped_by_mode[0], passed_by_mode[1], dropped_by_mode[1],
             passed_by_mode[2], dropped_by_mode[2], passed_by_mode[3], dropped_by_mode[3]);
    $display("output frames with one tag added %0d, two tags added %0d, a tag removed %0d", tags_added_one,
             tags_added_two, tags_removed);
    $display("insert last beats of 21 bytes or more: %0d reserve a cycle, %0d do not", reserving_ends,
             plain_insert_ends);
    $display("frames lost to core resets %0d, output frames cut %0d", lost_to_reset, cut_outputs);
    $display("MAC ready low for %0d cycles or more: %0d times", LONG_LOW, mac_low_runs);
    $display("register writes %0d, reads %0d, counter reads %0d (%0d not zero), held requests %0d",
             writes_done, reads_done, counter_reads, counter_nonzero, back_to_back);
    $display("core resets %0d (with skid entries: one %0d, two %0d; skid holding %0d; MAC ready low in a frame %0d; during an access %0d)",
             core_resets, resets_skid_one, resets_skid_two, resets_skid_held, resets_mac_low, resets_in_access);
    $display("management resets alone %0d, both together %0d; at the minimum length: core %0d, management %0d",
             mgmt_resets, both_resets, core_minimum, mgmt_minimum);

    for (int m = 0; m < 4; m++) begin
      expect_some(passed_by_mode[m], $sformatf("frame passed in tag mode %0d", m));
      expect_some(dropped_by_mode[m], $sformatf("frame dropped in tag mode %0d", m));
    end
    expect_some(tags_added_one, "frame with one tag added");
    expect_some(tags_added_two, "frame with two tags added");
    expect_some(tags_removed, "frame with its tag removed");
    expect_some(onebeat_after_end, "one-beat frame right after a frame end");
    expect_some(reserving_ends, "reserving last beat");
    expect_some(plain_insert_ends, "insert last beat without a reservation");
    expect_some(long_frames, "frame over 1518 bytes");
    expect_some(noisy_frames, "frame with tuser noise");
    expect_some(mac_low_runs, "long MAC-low stretch");
    expect_some(counter_nonzero, "counter read of a count");
    expect_some(back_to_back, "held request");
    expect_some(resets_skid_two, "core reset with two skid entries");
    expect_some(resets_skid_held, "core reset while the skid holds a beat");
    expect_some(resets_mac_low, "core reset with MAC ready low in a frame");
    expect_some(cut_outputs, "output frame cut by a core reset");
    expect_some(mgmt_resets, "management reset alone");
    expect_some(both_resets, "core and management reset together");
    expect_some(core_minimum, "core reset of the minimum length");
    expect_some(mgmt_minimum, "management reset of the minimum length");
    if (missing != "") begin
      fail({"the run exercised no ", missing});
      return;
    end
    $display("LOCKSTEP PASS seed %0d: %0d core cycles, no output differs", seed, cycle);
    $finish;
  endtask

endmodule
