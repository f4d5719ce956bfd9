// ----------------------------------------------------------------------
// balloch_txas_tb.sv
// Self-checking top-level testbench
// ----------------------------------------------------------------------

module balloch_txas_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import txas_model_pkg::*;

  // ====================================================================
  // Settings
  // ====================================================================

  localparam real MGMT_PERIOD    = 4.0;
  localparam real MGMT_PHASE     = 0.63;
  localparam real ACK_GRACE      = 3.0 * MGMT_PERIOD;
  localparam int  LOOKUP_MARGIN  = 12;
  localparam int  UPDATE_MARGIN  = 40;
  localparam int  LATENCY_LIMIT  = 13;
  localparam int  SWEEP_CYCLES   = 256;
  localparam int  SWEEP_SLACK    = 24;
  localparam int  BOUND_IDLE     = 16;
  localparam int  BOUND_TRAFFIC  = 40;
  localparam int  ACCESS_TIMEOUT = 3000;
  localparam int  QUIET_CYCLES   = 80;
  localparam int  REST_SETTLE    = 16;
  localparam int  REST_CYCLES    = 64;
  localparam real WATCHDOG_NS    = 1.0e6;

  // Ready patterns
  localparam int READY_ALWAYS    = 0;
  localparam int READY_RANDOM    = 1;
  localparam int READY_SINGLE    = 2;
  localparam int READY_ALTERNATE = 3;
  localparam int READY_LONG      = 4;
  localparam int READY_PERIODIC  = 5;
  localparam int READY_MIXED     = 6;

  // Read checks
  localparam int CHECK_MODEL   = 0;
  localparam int CHECK_DEFER   = 1;
  localparam int CHECK_ALLOWED = 2;
  localparam int CHECK_NONE    = 3;

  // Length profiles
  localparam int PROFILE_FIXED    = 0;
  localparam int PROFILE_WORKLOAD = 1;
  localparam int PROFILE_SHORT    = 2;
  localparam int PROFILE_RANGE    = 3;

  // Tag forms the generator builds
  localparam int BUILD_UNTAGGED = 0;
  localparam int BUILD_PRIORITY = 1;
  localparam int BUILD_CTAG     = 2;
  localparam int BUILD_STAG     = 3;
  localparam int BUILD_DOUBLE   = 4;
  localparam int BUILD_TRIPLE   = 5;

  // ====================================================================
  // Bench classes
  // ====================================================================

  class tb_frame;
    int           id;
    int           lane;
    byte_q_t      data;
    logic [15:0]  tuser;
    bit           tuser_noise;
    bit           garbage;
    longint       first_cycle;
    longint       last_cycle;
    bit           evaluated;
    result_q_t    results;
    bit           reserved;
    bit           inserted;
    bit           settled;
    int           verdict;
    int           latency;
  endclass

  class tb_vf;
    int           lane;
    int           vf;
    logic [7:0]   gvf;
    logic [1:0]   mode;
    logic [15:0]  stci;
    logic [15:0]  ctci;
    logic [15:0]  class_mask;
    logic [47:0]  sa[$];
    logic [11:0]  vid[$];
    logic [15:0]  ethertype[$];
  endclass

  class tb_op;
    bit           we;
    logic [15:0]  addr;
    logic [31:0]  wdata;
    logic [31:0]  rdata;
    bit           hold;
    bit           started;
    bit           done;
    bit           dropped;
    bit           in_grace;
    int           check;
    logic [31:0]  allowed[$];
    longint       raise_cycle;
    longint       ack_cycle;
    longint       raise_edge;
    longint       ack_edge;
    real          raise_time;
    real          ack_time;
    record_q_t    records;
    bit           exempt;
    int           latency;
    int           core_resets;
  endclass

  class tb_event;
    int              lane;
    int              vf;
    longint          last_cycle;
    longint unsigned delta_min[4];
    longint unsigned delta_max[4];
  endclass

  // ====================================================================
  // Clocks, resets and ports
  // ====================================================================

  real          core_period = period_from_plusargs();
  logic         core_clk    = 1'b0;
  logic         mgmt_clk    = 1'b0;
  logic         core_rst_n  = 1'b0;
  logic         mgmt_rst_n  = 1'b0;

  logic [255:0] sch_tdata  [2] = '{default: '0};
  logic [31:0]  sch_tkeep  [2] = '{default: '0};
  logic         sch_tlast  [2] = '{default: 1'b0};
  logic [15:0]  sch_tuser  [2] = '{default: '0};
  logic         sch_tvalid [2] = '{default: 1'b0};
  logic         sch_tready [2];

  logic [255:0] mac_tdata  [2];
  logic [31:0]  mac_tkeep  [2];
  logic         mac_tlast  [2];
  logic [15:0]  mac_tuser  [2];
  logic         mac_tvalid [2];
  logic         mac_tready [2] = '{default: 1'b1};

  logic         reg_req    = 1'b0;
  logic         reg_we     = 1'b0;
  logic [15:0]  reg_addr   = '0;
  logic [31:0]  reg_wdata  = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_mode  = 1'b0;
  logic [15:0]  scan_out;

  function automatic real period_from_plusargs();
    real value;
    if (!$value$plusargs("period_ns=%f", value)) begin
      value = 1.0;
    end
    return value;
  endfunction

  always begin
    #(core_period / 2.0);
    core_clk = ~core_clk;
  end

  initial begin
    #(MGMT_PHASE);
    forever begin
      #(MGMT_PERIOD / 2.0);
      mgmt_clk = ~mgmt_clk;
    end
  end

  balloch_txas dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .mgmt_clk    (mgmt_clk),
    .mgmt_rst_n  (mgmt_rst_n),
    .sch0_tdata  (sch_tdata[0]),
    .sch0_tkeep  (sch_tkeep[0]),
    .sch0_tlast  (sch_tlast[0]),
    .sch0_tuser  (sch_tuser[0]),
    .sch0_tvalid (sch_tvalid[0]),
    .sch0_tready (sch_tready[0]),
    .sch1_tdata  (sch_tdata[1]),
    .sch1_tkeep  (sch_tkeep[1]),
    .sch1_tlast  (sch_tlast[1]),
    .sch1_tuser  (sch_tuser[1]),
    .sch1_tvalid (sch_tvalid[1]),
    .sch1_tready (sch_tready[1]),
    .mac0_tdata  (mac_tdata[0]),
    .mac0_tkeep  (mac_tkeep[0]),
    .mac0_tlast  (mac_tlast[0]),
    .mac0_tuser  (mac_tuser[0]),
    .mac0_tvalid (mac_tvalid[0]),
    .mac0_tready (mac_tready[0]),
    .mac1_tdata  (mac_tdata[1]),
    .mac1_tkeep  (mac_tkeep[1]),
    .mac1_tlast  (mac_tlast[1]),
    .mac1_tuser  (mac_tuser[1]),
    .mac1_tvalid (mac_tvalid[1]),
    .mac1_tready (mac_tready[1]),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .scan_mode   (scan_mode),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // ====================================================================
  // Bench state
  // ====================================================================

  txas_model       model;
  string           test_name    = "workload";
  int              seed         = 1;
  longint unsigned rng_state    = 64'h9E37_79B9_7F4A_7C15;
  longint          cycle        = 0;
  longint          mgmt_edge    = 0;
  int              frame_serial = 0;
  longint          last_activity = 0;
  bit              failed        = 1'b0;

  // Reset tracking
  bit              core_ready     = 1'b0;
  real             notready_since = 0.0;
  bit              release_seen   = 1'b0;
  longint          release_cycle  = 0;
  int              ready_delay    = 0;
  int              core_resets    = 0;
  int              mgmt_resets    = 0;
  longint          mgmt_release_edge = -100;

  // Lane drivers
  tb_frame         send_q      [2][$];
  tb_frame         current     [2];
  int              beat_index  [2];
  bit              lane_enable [2];
  int              gap_percent [2];
  bit              noise       [2];

  // Generators
  int              gen_remaining [2];
  int              gen_profile   [2];
  int              gen_length    [2];
  int              gen_min       [2];
  int              gen_max       [2];
  int              gen_bad       [2];
  tb_vf            lane_vfs      [2][$];
  tb_vf            all_vfs[$];

  // Sinks
  int              ready_mode    [2];
  int              ready_percent [2];
  int              ready_count   [2];
  bit              ready_state   [2];
  int              ready_high    [2];
  int              ready_low     [2];
  bit              holding       [2];
  logic [255:0]    held_tdata    [2];
  logic [31:0]     held_tkeep    [2];
  logic            held_tlast    [2];
  logic [15:0]     held_tuser    [2];
  longint          present_cycle [2];
  byte_q_t         out_bytes     [2];
  logic [15:0]     out_tuser     [2];
  longint          out_present   [2];
  bit              stall_history [2][$];

  // Scoreboard
  tb_frame         expect_q      [2][$];
  int              seen_new      [2][int];
  tb_event         events[$];
  tb_op            deferred[$];
  int              passed_frames [2];
  int              open_frames   [2];
  int              open_new      [2];
  int              dropped_frames [2];

  // Figures and windows
  bit              latency_check = 1'b0;
  bit              window        [2];
  longint          in_first      [2];
  longint          in_last       [2];
  longint          in_beats      [2];
  longint          in_stalls     [2];
  longint          reservations  [2];
  bit              last_reserved [2];
  longint          out_first     [2];
  longint          out_last      [2];
  longint          out_beats     [2];
  int              max_latency   [2];
  tb_frame         window_frames [2][$];

  // Register master
  tb_op            reg_q[$];
  tb_op            reg_current;
  bit              ack_previous = 1'b0;
  bit              rdata_known  = 1'b0;
  logic [31:0]     rdata_last   = '0;
  int              grace_acks   = 0;
  real             grace_latest = 0.0;
  int              max_reg_latency_idle    = 0;
  int              max_reg_latency_traffic = 0;
  int              op_count     = 0;

  // Claimed ways for placement
  logic [7:0]      mac_claimed  [256];
  logic [3:0]      vlan_claimed [256];
  int              vf_used      [2][128];

  // Class table contents
  logic [31:0]     class_plan [16];
  logic [15:0]     ethertype_pool[$];

  // ====================================================================
  // Utilities
  // ====================================================================

  function automatic void fail(input string message);
    if (failed) begin
      return;
    end
    failed = 1'b1;
    $display("[%0t] cycle %0d: %s", $realtime, cycle, message);
    $display("BENCH FAIL %s", message);
    $finish;
  endfunction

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

  function automatic logic [7:0] gvf_of(input tb_frame frame);
    return {frame.lane[0], frame.tuser[6:0]};
  endfunction

  function automatic longint deadline_after(input int lane, input longint from, input int margin);
    longint at;
    int     count;
    at    = from;
    count = 0;
    while (count < margin) begin
      if (at >= longint'(stall_history[lane].size())) begin
        return at + longint'(margin - count);
      end
      if (!stall_history[lane][at]) begin
        count++;
      end
      at++;
    end
    return at;
  endfunction

  // ====================================================================
  // Frames
  // ====================================================================

  function automatic void push_tag(ref byte_q_t data, input logic [15:0] tpid, input logic [15:0] tci);
    data.push_back(tpid[15:8]);
    data.push_back(tpid[7:0]);
    data.push_back(tci[15:8]);
    data.push_back(tci[7:0]);
  endfunction

  function automatic logic [47:0] random_sa();
    return {rnd(), rnd()} & 48'hFEFF_FFFF_FFFF;
  endfunction

  function automatic logic [15:0] random_tci(input logic [11:0] vid);
    logic [3:0] upper;
    upper = 4'(rnd());
    return {upper, vid};
  endfunction

  // Frame with the given header, padded with its serial and random bytes
  function automatic tb_frame build_frame(input int lane, input int vf, input logic [47:0] sa, input int form,
                                          input logic [11:0] vid, input logic [15:0] ethertype,
                                          input int length);
    tb_frame     frame;
    logic [31:0] serial;
    frame        = new();
    frame.id     = frame_serial++;
    frame.lane   = lane;
    frame.tuser  = {9'(rnd()), 7'(vf)};
    frame.garbage     = noise[lane];
    frame.tuser_noise = noise[lane];
    serial       = frame.id;

    for (int i = 0; i < 6; i++) begin
      frame.data.push_back(8'(rnd()));
    end
    for (int i = 5; i >= 0; i--) begin
      frame.data.push_back(sa[8*i +: 8]);
    end
    case (form)
      BUILD_PRIORITY: push_tag(frame.data, TPID_C, random_tci(12'd0));
      BUILD_CTAG:     push_tag(frame.data, TPID_C, random_tci(vid));
      BUILD_STAG:     push_tag(frame.data, TPID_S, random_tci(vid));
      BUILD_DOUBLE: begin
        push_tag(frame.data, TPID_S, random_tci(12'(rnd())));
        push_tag(frame.data, TPID_C, random_tci(vid));
      end
      BUILD_TRIPLE: begin
        push_tag(frame.data, TPID_S, random_tci(12'(rnd())));
        push_tag(frame.data, TPID_C, random_tci(12'(rnd())));
        push_tag(frame.data, TPID_C, random_tci(vid));
      end
      default: ;
    endcase
    frame.data.push_back(ethertype[15:8]);
    frame.data.push_back(ethertype[7:0]);
    for (int i = 3; i >= 0; i--) begin
      frame.data.push_back(serial[8*i +: 8]);
    end
    frame.data.push_back(8'(lane));
    while (frame.data.size() < length) begin
      frame.data.push_back(8'(rnd()));
    end
    while (frame.data.size() > length) begin
      void'(frame.data.pop_back());
    end
    return frame;
  endfunction

  function automatic int pick_length(input int lane);
    int choice;
    case (gen_profile[lane])
      PROFILE_FIXED: return gen_length[lane];
      PROFILE_WORKLOAD: begin
        choice = rnd_range(0, 99);
        if (choice < 35) begin
          return rnd_range(64, 130);
        end else if (choice < 65) begin
          return rnd_range(131, 700);
        end
        return rnd_range(701, 1518);
      end
      PROFILE_SHORT: begin
        choice = rnd_range(0, 99);
        if (choice < 45) begin
          return rnd_range(1, 32);
        end else if (choice < 70) begin
          return rnd_range(33, 96);
        end
        return rnd_range(97, 300);
      end
      default: return rnd_range(gen_min[lane], gen_max[lane]);
    endcase
  endfunction

  function automatic tb_vf other_vf(input tb_vf vf_entry);
    tb_vf choice;
    if (all_vfs.size() < 2) begin
      return vf_entry;
    end
    do begin
      choice = all_vfs[rnd_range(0, all_vfs.size() - 1)];
    end while (choice == vf_entry);
    return choice;
  endfunction

  function automatic bit has_vid(input tb_vf vf_entry, input logic [11:0] vid);
    foreach (vf_entry.vid[i]) begin
      if (vf_entry.vid[i] == vid) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Frame that the VF's entries allow, or one that some check refuses
  function automatic tb_frame make_frame(input tb_vf vf_entry, input int length, input bit good);
    logic [47:0] sa;
    logic [11:0] vid;
    logic [15:0] ethertype;
    int          form;
    int          pick;

    sa        = vf_entry.sa[rnd_range(0, vf_entry.sa.size() - 1)];
    ethertype = vf_entry.ethertype[rnd_range(0, vf_entry.ethertype.size() - 1)];
    vid       = 12'd0;
    form      = BUILD_UNTAGGED;

    if (good) begin
      case (vf_entry.mode)
        MODE_TRANSPARENT: begin
          vid = vf_entry.vid[rnd_range(0, vf_entry.vid.size() - 1)];
          if (vid != 12'd0) begin
            form = BUILD_CTAG;
          end else begin
            form = chance(50) ? BUILD_PRIORITY : BUILD_UNTAGGED;
          end
        end
        MODE_STRIP: form = chance(60) ? BUILD_PRIORITY : BUILD_UNTAGGED;
        default:    form = BUILD_UNTAGGED;
      endcase
    end else begin
      pick = rnd_range(0, 9);
      case (pick)
        0:       sa = random_sa();
        1: begin
          tb_vf other;
          other = other_vf(vf_entry);
          sa    = other.sa[0];
        end
        2:       form = BUILD_STAG;
        3:       form = BUILD_DOUBLE;
        4:       form = BUILD_TRIPLE;
        5:       form = BUILD_PRIORITY;
        6: begin
          form = BUILD_CTAG;
          vid  = 12'(rnd_range(1, 4095));
        end
        7:       ethertype = ethertype_pool[rnd_range(0, ethertype_pool.size() - 1)];
        8: begin
          form = BUILD_CTAG;
          vid  = vf_entry.vid[rnd_range(0, vf_entry.vid.size() - 1)];
          if (vid == 12'd0) begin
            form = BUILD_UNTAGGED;
          end
        end
        default: form = BUILD_UNTAGGED;
      endcase
    end
    return build_frame(vf_entry.lane, vf_entry.vf, sa, form, vid, ethertype, length);
  endfunction

  function automatic tb_frame generate_frame(input int lane);
    tb_vf vf_entry;
    vf_entry = lane_vfs[lane][rnd_range(0, lane_vfs[lane].size() - 1)];
    return make_frame(vf_entry, pick_length(lane), !chance(gen_bad[lane]));
  endfunction

  // ====================================================================
  // Scoreboard
  // ====================================================================

  function automatic void evaluate(input tb_frame frame);
    longint deadline;
    if (frame.evaluated) begin
      return;
    end
    deadline        = deadline_after(frame.lane, frame.first_cycle, LOOKUP_MARGIN);
    frame.results   = model.alternatives(frame.data, gvf_of(frame), frame.first_cycle, deadline);
    frame.evaluated = 1'b1;
  endfunction

  function automatic bit can_drop(input tb_frame frame);
    foreach (frame.results[i]) begin
      if (frame.results[i].verdict != VERDICT_PASS) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A lane looks up in order, so a write seen by one frame is seen by all later ones
  function automatic void check_order(input tb_frame frame, input result_q_t chosen);
    int and_mask;
    int or_mask;
    int serials[$];
    if (chosen.size() == 0) begin
      return;
    end
    and_mask = -1;
    or_mask  = 0;
    foreach (chosen[i]) begin
      and_mask &= chosen[i].and_mask;
      or_mask  |= chosen[i].or_mask;
    end
    serials = chosen[0].serials;
    foreach (serials[j]) begin
      int serial;
      serial = serials[j];
      if (and_mask[j]) begin
        seen_new[frame.lane][serial] = 1;
      end else if (!or_mask[j] && seen_new[frame.lane].exists(serial)) begin
        fail($sformatf("lane %0d frame %0d followed a table entry older than an earlier frame saw (write %0d)",
                       frame.lane, frame.id, serial));
      end
    end
  endfunction

  function automatic void settle(input tb_frame frame, input result_q_t chosen, input bit passed, input int length);
    tb_event entry;
    bit      spoof;
    bit      tag;
    int      vf;

    vf               = frame.tuser[6:0];
    frame.settled    = 1'b1;
    entry            = new();
    entry.lane       = frame.lane;
    entry.vf         = vf;
    entry.last_cycle = frame.last_cycle;
    for (int k = 0; k < 4; k++) begin
      entry.delta_min[k] = 0;
      entry.delta_max[k] = 0;
    end
    check_order(frame, chosen);
    if (frame.results.size() > 1) begin
      open_frames[frame.lane]++;
      if (passed && chosen[0].and_mask != 0) begin
        open_new[frame.lane]++;
      end
    end

    if (passed) begin
      frame.verdict = VERDICT_PASS;
      model.count_pass(frame.lane, vf, length);
      entry.delta_min[BANK_FRAMES] = 1;
      entry.delta_max[BANK_FRAMES] = 1;
      entry.delta_min[BANK_BYTES]  = longint'(length);
      entry.delta_max[BANK_BYTES]  = longint'(length);
      passed_frames[frame.lane]++;
    end else begin
      spoof = 1'b0;
      tag   = 1'b0;
      foreach (chosen[i]) begin
        spoof |= chosen[i].verdict == VERDICT_SPOOF;
        tag   |= chosen[i].verdict == VERDICT_TAG;
      end
      frame.verdict = spoof && !tag ? VERDICT_SPOOF : (tag && !spoof ? VERDICT_TAG : -1);
      model.count_drop(frame.lane, vf, spoof, tag);
      entry.delta_min[BANK_SPOOF] = spoof && !tag ? 1 : 0;
      entry.delta_min[BANK_TAG]   = tag && !spoof ? 1 : 0;
      entry.delta_max[BANK_SPOOF] = spoof ? 1 : 0;
      entry.delta_max[BANK_TAG]   = tag ? 1 : 0;
      dropped_frames[frame.lane]++;
    end
    events.push_back(entry);
  endfunction

  function automatic void settle_drop(input tb_frame frame);
    result_q_t chosen;
    foreach (frame.results[i]) begin
      if (frame.results[i].verdict != VERDICT_PASS) begin
        chosen.push_back(frame.results[i]);
      end
    end
    settle(frame, chosen, 1'b0, 0);
  endfunction

  function automatic string describe(input tb_frame frame, input int lane);
    string text;
    text = $sformatf("lane %0d frame %0d (vf %0d, %0d bytes, accepted cycle %0d) got %0d bytes tuser %h:",
                     lane, frame.id, frame.tuser[6:0], frame.data.size(), frame.first_cycle,
                     out_bytes[lane].size(), out_tuser[lane]);
    foreach (frame.results[i]) begin
      int first_difference;
      first_difference = -1;
      if (frame.results[i].verdict == VERDICT_PASS) begin
        for (int b = 0; b < frame.results[i].data.size() && b < out_bytes[lane].size(); b++) begin
          if (first_difference < 0 && frame.results[i].data[b] != out_bytes[lane][b]) begin
            first_difference = b;
          end
        end
      end
      text = {text, $sformatf(" [%s %0d bytes, first difference at byte %0d]", frame.results[i].verdict.name(),
                              frame.results[i].data.size(), first_difference)};
    end
    return text;
  endfunction

  function automatic bit same_bytes(input byte_q_t a, input byte_q_t b);
    if (a.size() != b.size()) begin
      return 1'b0;
    end
    foreach (a[i]) begin
      if (a[i] != b[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void match_output(input int lane);
    tb_frame   frame;
    result_q_t chosen;
    while (expect_q[lane].size() > 0) begin
      frame = expect_q[lane][0];
      evaluate(frame);
      chosen.delete();
      foreach (frame.results[i]) begin
        if (frame.results[i].verdict == VERDICT_PASS && same_bytes(frame.results[i].data, out_bytes[lane])) begin
          chosen.push_back(frame.results[i]);
        end
      end
      if (chosen.size() > 0 && out_tuser[lane] == frame.tuser) begin
        void'(expect_q[lane].pop_front());
        settle(frame, chosen, 1'b1, out_bytes[lane].size());
        frame.latency = int'(out_present[lane] - 1 - frame.first_cycle);
        if (latency_check) begin
          if (frame.latency > LATENCY_LIMIT) begin
            fail($sformatf("lane %0d frame %0d latency %0d cycles exceeds %0d", lane, frame.id, frame.latency,
                           LATENCY_LIMIT));
          end
          if (window[lane] && frame.latency > max_latency[lane]) begin
            max_latency[lane] = frame.latency;
          end
        end
        return;
      end
      if (!can_drop(frame)) begin
        fail({"output frame does not match the model: ", describe(frame, lane)});
        return;
      end
      void'(expect_q[lane].pop_front());
      settle_drop(frame);
    end
    fail($sformatf("lane %0d output frame of %0d bytes with no frame expected", lane, out_bytes[lane].size()));
  endfunction

  // Everything still expected must be a drop
  function automatic void settle_remaining();
    tb_frame frame;
    for (int l = 0; l < 2; l++) begin
      while (expect_q[l].size() > 0) begin
        frame = expect_q[l].pop_front();
        evaluate(frame);
        if (!can_drop(frame)) begin
          fail($sformatf("lane %0d frame %0d (vf %0d, %0d bytes, accepted cycle %0d) never left the block",
                         l, frame.id, frame.tuser[6:0], frame.data.size(), frame.first_cycle));
          return;
        end
        settle_drop(frame);
      end
    end
  endfunction

  // Counter reads taken during traffic lie between the updates that were
  // certainly done when the access was raised and those possible at its acknowledge.
  function automatic void check_deferred();
    foreach (deferred[d]) begin
      int              lane;
      int              bank;
      int              vf;
      longint unsigned low;
      longint unsigned high;
      void'(model.counter_fields(deferred[d].addr, lane, bank, vf));
      low  = 0;
      high = 0;
      foreach (events[e]) begin
        if (events[e].lane == lane && events[e].vf == vf) begin
          if (deadline_after(lane, events[e].last_cycle, UPDATE_MARGIN) < deferred[d].raise_cycle) begin
            low += events[e].delta_min[bank];
          end
          if (events[e].last_cycle <= deferred[d].ack_cycle) begin
            high += events[e].delta_max[bank];
          end
        end
      end
      if (longint'(deferred[d].rdata) < low || longint'(deferred[d].rdata) > high) begin
        fail($sformatf("counter read %h during traffic returned %0d, outside %0d to %0d", deferred[d].addr,
                       deferred[d].rdata, low, high));
      end
    end
    deferred.delete();
  endfunction

  // ====================================================================
  // Core reset handling
  // ====================================================================

  function automatic bit prefix_known(input int lane);
    foreach (expect_q[lane][f]) begin
      evaluate(expect_q[lane][f]);
      foreach (expect_q[lane][f].results[i]) begin
        if (expect_q[lane][f].results[i].verdict == VERDICT_PASS &&
            expect_q[lane][f].results[i].data.size() >= out_bytes[lane].size()) begin
          bit same;
          same = 1'b1;
          foreach (out_bytes[lane][b]) begin
            if (out_bytes[lane][b] != expect_q[lane][f].results[i].data[b]) begin
              same = 1'b0;
            end
          end
          if (same) begin
            return 1'b1;
          end
        end
      end
      if (!can_drop(expect_q[lane][f])) begin
        return 1'b0;
      end
    end
    return 1'b0;
  endfunction

  function automatic void flush_for_core_reset();
    for (int l = 0; l < 2; l++) begin
      if (out_bytes[l].size() > 0 && !prefix_known(l)) begin
        fail($sformatf("lane %0d frame cut by the core reset does not match any expected frame", l));
      end
      out_bytes[l].delete();
      expect_q[l].delete();
      send_q[l].delete();
      current[l]     = null;
      beat_index[l]  = 0;
      holding[l]     = 1'b0;
      window[l]      = 1'b0;
      seen_new[l].delete();
      gen_remaining[l] = 0;
    end
    model.core_reset();
    events.delete();
    deferred.delete();
    for (int i = 0; i < 256; i++) begin
      mac_claimed[i]  = '0;
      vlan_claimed[i] = '0;
    end
    if (reg_current != null && reg_current.we && mgmt_rst_n) begin
      reg_current.records = model.begin_write(reg_current.addr, reg_current.wdata, cycle);
    end
  endfunction

  always @(negedge core_rst_n) begin
    core_resets++;
    if (core_ready) begin
      notready_since = $realtime;
    end
    core_ready   = 1'b0;
    release_seen = 1'b0;
    if (model != null) begin
      flush_for_core_reset();
    end
    #0.001;
    for (int l = 0; l < 2; l++) begin
      if (sch_tready[l] !== 1'b0) begin
        fail($sformatf("sch%0d_tready not low at once when core_rst_n falls", l));
      end
      if (mac_tvalid[l] !== 1'b0) begin
        fail($sformatf("mac%0d_tvalid not low at once when core_rst_n falls", l));
      end
    end
  end

  always @(negedge mgmt_rst_n) begin
    mgmt_resets++;
    if (reg_current != null) begin
      if (reg_current.we && core_rst_n) begin
        model.abandon_write(reg_current.records);
      end else if (reg_current.we) begin
        model.resolve_write(reg_current.records, 1'b0, cycle);
      end
      reg_current.dropped = 1'b1;
      reg_current.done    = 1'b1;
      reg_current         = null;
    end
    reg_req      <= 1'b0;
    rdata_known  = 1'b0;
    ack_previous = 1'b0;
    #0.001;
    if (reg_ack !== 1'b0) begin
      fail("reg_ack not low at once when mgmt_rst_n falls");
    end
  end

  // ====================================================================
  // Core clock: drivers, sinks, protocol checks
  // ====================================================================

  function automatic void watch_sweep();
    if (!core_rst_n) begin
      return;
    end
    if (!release_seen) begin
      release_seen  = 1'b1;
      release_cycle = cycle;
    end
    if (!core_ready) begin
      if (sch_tready[0] || sch_tready[1]) begin
        if (cycle - release_cycle < SWEEP_CYCLES) begin
          fail($sformatf("sch_tready rose %0d cycles after core reset release, before the %0d-cycle sweep",
                         cycle - release_cycle, SWEEP_CYCLES));
        end
        core_ready  = 1'b1;
        ready_delay = int'(cycle - release_cycle);
      end else if (cycle - release_cycle > SWEEP_CYCLES + SWEEP_SLACK) begin
        fail("sch_tready still low long after the sweep should have ended");
      end
    end
  endfunction

  task automatic drive_beat(input int lane);
    tb_frame      frame;
    int           base;
    int           count;
    logic [255:0] data;
    logic [31:0]  keep;
    frame = current[lane];
    base  = beat_index[lane] * 32;
    count = frame.data.size() - base;
    if (count > 32) begin
      count = 32;
    end
    data = '0;
    keep = '0;
    for (int i = 0; i < 32; i++) begin
      if (i < count) begin
        data[8*i +: 8] = frame.data[base + i];
        keep[i]        = 1'b1;
      end else if (frame.garbage) begin
        data[8*i +: 8] = 8'(rnd());
      end
    end
    sch_tdata[lane]  <= data;
    sch_tkeep[lane]  <= keep;
    sch_tlast[lane]  <= base + 32 >= frame.data.size();
    sch_tuser[lane]  <= (beat_index[lane] == 0 || !frame.tuser_noise) ? frame.tuser : 16'(rnd());
    sch_tvalid[lane] <= 1'b1;
  endtask

  task automatic lane_input(input int lane);
    bit      accepted;
    bit      last;
    tb_frame frame;

    if (!core_rst_n) begin
      sch_tvalid[lane] <= 1'b0;
      current[lane]    = null;
      return;
    end
    if (sch_tready[lane] && !core_ready) begin
      fail($sformatf("sch%0d_tready high during the sweep", lane));
    end

    accepted = sch_tvalid[lane] && sch_tready[lane] && current[lane] != null;
    if (window[lane] && sch_tvalid[lane] && !sch_tready[lane] && in_first[lane] >= 0) begin
      in_stalls[lane]++;
    end
    if (accepted) begin
      frame         = current[lane];
      last_activity = cycle;
      last          = (beat_index[lane] + 1) * 32 >= frame.data.size();
      if (beat_index[lane] == 0) begin
        frame.first_cycle = cycle;
        frame.reserved    = model.reservation(frame.data, gvf_of(frame));
        frame.inserted    = frame.reserved && model.mode[gvf_of(frame)] inside {MODE_INSERT_ONE, MODE_INSERT_TWO};
        expect_q[lane].push_back(frame);
      end
      if (window[lane]) begin
        if (in_first[lane] < 0) begin
          in_first[lane] = cycle;
        end
        in_last[lane] = cycle;
        in_beats[lane]++;
        if (last) begin
          reservations[lane] += frame.inserted;
          last_reserved[lane] = frame.inserted;
          window_frames[lane].push_back(frame);
        end
      end
      if (last) begin
        frame.last_cycle = cycle;
        current[lane]    = null;
      end else begin
        beat_index[lane]++;
      end
    end

    // Hold a refused beat
    if (sch_tvalid[lane] && !accepted) begin
      return;
    end
    if (current[lane] == null) begin
      if (send_q[lane].size() == 0 && gen_remaining[lane] > 0) begin
        send_q[lane].push_back(generate_frame(lane));
        gen_remaining[lane]--;
      end
      if (send_q[lane].size() > 0 && lane_enable[lane]) begin
        current[lane]    = send_q[lane].pop_front();
        beat_index[lane] = 0;
      end
    end
    if (current[lane] != null && !(gap_percent[lane] > 0 && chance(gap_percent[lane]))) begin
      drive_beat(lane);
    end else begin
      sch_tvalid[lane] <= 1'b0;
      if (noise[lane]) begin
        sch_tdata[lane] <= {8{rnd()}};
        sch_tlast[lane] <= rnd_range(0, 1) == 1;
      end
    end
  endtask

  function automatic bit next_ready(input int lane);
    int mode;
    mode = ready_mode[lane];
    if (mode == READY_MIXED) begin
      if (ready_count[lane] <= 0) begin
        ready_count[lane] = rnd_range(300, 900);
        ready_high[lane]  = rnd_range(READY_RANDOM, READY_LONG);
        ready_state[lane] = 1'b1;
      end
      ready_count[lane]--;
      mode = ready_high[lane];
      if (mode == READY_LONG) begin
        if (chance(ready_state[lane] ? 2 : 3)) begin
          ready_state[lane] = !ready_state[lane];
        end
        return ready_state[lane];
      end
    end
    case (mode)
      READY_RANDOM:    return chance(ready_percent[lane]);
      READY_SINGLE:    return !chance(10);
      READY_ALTERNATE: begin
        ready_state[lane] = !ready_state[lane];
        return ready_state[lane];
      end
      READY_LONG: begin
        if (ready_count[lane] <= 0) begin
          ready_state[lane] = !ready_state[lane];
          ready_count[lane] = ready_state[lane] ? rnd_range(20, 300) : rnd_range(20, 200);
        end
        ready_count[lane]--;
        return ready_state[lane];
      end
      READY_PERIODIC: begin
        if (ready_count[lane] <= 0) begin
          ready_state[lane] = !ready_state[lane];
          if (ready_state[lane]) begin
            ready_high[lane]  = ready_high[lane] >= 9 ? 1 : ready_high[lane] + 1;
            ready_count[lane] = ready_high[lane];
          end else begin
            ready_low[lane]   = ready_low[lane] >= 3 ? 1 : ready_low[lane] + 1;
            ready_count[lane] = ready_low[lane];
          end
        end
        ready_count[lane]--;
        return ready_state[lane];
      end
      default: return 1'b1;
    endcase
  endfunction

  task automatic lane_output(input int lane);
    logic  valid;
    logic  ready;
    logic [32:0] keep;

    valid = mac_tvalid[lane];
    ready = mac_tready[lane];
    stall_history[lane].push_back(!ready);

    if (!core_rst_n) begin
      if (valid) begin
        fail($sformatf("mac%0d_tvalid high during core reset", lane));
      end
      holding[lane]    = 1'b0;
      mac_tready[lane] <= next_ready(lane);
      return;
    end

    // Refused beat must hold
    if (holding[lane]) begin
      if (!valid) begin
        fail($sformatf("mac%0d_tvalid fell while tready was low", lane));
      end
      if (mac_tdata[lane] !== held_tdata[lane] || mac_tkeep[lane] !== held_tkeep[lane] ||
          mac_tlast[lane] !== held_tlast[lane] || mac_tuser[lane] !== held_tuser[lane]) begin
        fail($sformatf("mac%0d beat changed while tready was low", lane));
      end
    end
    if (valid && !holding[lane]) begin
      present_cycle[lane] = cycle;
    end

    if (valid && ready) begin
      last_activity = cycle;
      keep = {1'b0, mac_tkeep[lane]};
      if (!mac_tlast[lane] && mac_tkeep[lane] != 32'hFFFF_FFFF) begin
        fail($sformatf("mac%0d tkeep %h on a beat other than the last", lane, mac_tkeep[lane]));
      end
      if (mac_tkeep[lane] == 32'd0 || ((keep + 33'd1) & keep) != 33'd0) begin
        fail($sformatf("mac%0d tkeep %h not packed from byte 0", lane, mac_tkeep[lane]));
      end
      if (out_bytes[lane].size() == 0) begin
        out_tuser[lane]   = mac_tuser[lane];
        out_present[lane] = present_cycle[lane];
      end else if (mac_tuser[lane] !== out_tuser[lane]) begin
        fail($sformatf("mac%0d tuser changed within a frame", lane));
      end
      for (int i = 0; i < 32; i++) begin
        if (mac_tkeep[lane][i]) begin
          out_bytes[lane].push_back(mac_tdata[lane][8*i +: 8]);
        end
      end
      if (window[lane]) begin
        if (out_first[lane] < 0) begin
          out_first[lane] = cycle;
        end
        out_last[lane] = cycle;
        out_beats[lane]++;
      end
      if (mac_tlast[lane]) begin
        match_output(lane);
        out_bytes[lane].delete();
      end
    end

    holding[lane]    = valid && !ready;
    held_tdata[lane] = mac_tdata[lane];
    held_tkeep[lane] = mac_tkeep[lane];
    held_tlast[lane] = mac_tlast[lane];
    held_tuser[lane] = mac_tuser[lane];
    mac_tready[lane] <= next_ready(lane);
  endtask

  // An SRAM clock edge without its enable means an open clock gate
  function automatic void watch_sram_clocks();
    int id;
    id = txas_sram_pkg::first_idle;
    if (id >= 0) begin
      fail($sformatf("%s got a clock edge with ce_in low at %0.3f ns", txas_sram_pkg::paths[id],
                     txas_sram_pkg::first_idle_at));
    end
  endfunction

  always @(posedge core_clk) begin
    watch_sweep();
    watch_sram_clocks();
    for (int l = 0; l < 2; l++) begin
      if (!core_rst_n && sch_tvalid[l] && sch_tready[l]) begin
        fail($sformatf("sch%0d handshake while core_rst_n is low", l));
      end
      if (!core_rst_n && mac_tvalid[l] && mac_tready[l]) begin
        fail($sformatf("mac%0d handshake while core_rst_n is low", l));
      end
      lane_input(l);
      lane_output(l);
    end
    cycle++;
  end

  // ====================================================================
  // Management clock: register master
  // ====================================================================

  function automatic bit traffic_since(input longint from);
    return last_activity >= from || expect_q[0].size() > 0 || expect_q[1].size() > 0 ||
           current[0] != null || current[1] != null;
  endfunction

  task automatic start_access(input tb_op op);
    reg_req         <= 1'b1;
    reg_we          <= op.we;
    reg_addr        <= op.addr;
    reg_wdata       <= op.wdata;
    op.started      = 1'b1;
    op.raise_edge   = mgmt_edge;
    op.raise_cycle  = cycle;
    op.raise_time   = $realtime;
    op.core_resets  = core_resets;
    if (mgmt_edge - mgmt_release_edge < 12 || !core_ready) begin
      op.exempt = 1'b1;
    end
    if (op.we) begin
      op.records = model.begin_write(op.addr, op.wdata, cycle);
    end
    reg_current = op;
  endtask

  function automatic void check_read(input tb_op op);
    bit ok;
    case (op.check)
      CHECK_MODEL: begin
        if (model.is_counter_address(op.addr)) begin
          ok = model.check_counter_read(op.addr, op.rdata);
        end else if (op.addr == ADDR_COUNTER_HI) begin
          ok = model.check_counter_hi(op.rdata);
        end else begin
          ok = op.rdata == model.read_value(op.addr);
        end
        if (!ok) begin
          fail($sformatf("read of %h returned %h, model %h", op.addr, op.rdata, model.read_value(op.addr)));
        end
      end
      CHECK_DEFER: begin
        deferred.push_back(op);
        model.set_counter_hi_range(0, 64'hFFFF_FFFF);
      end
      CHECK_ALLOWED: begin
        ok = 1'b0;
        foreach (op.allowed[i]) begin
          ok |= op.rdata == op.allowed[i];
        end
        if (!ok) begin
          fail($sformatf("read of %h returned %h, not an allowed value", op.addr, op.rdata));
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void finish_access(input tb_op op);
    int bound;
    op.ack_edge  = mgmt_edge;
    op.ack_cycle = cycle;
    op.ack_time  = $realtime;
    op.rdata     = reg_rdata;
    op.latency   = int'(op.ack_edge - (op.raise_edge + 1));
    op.in_grace  = !core_ready;
    op_count++;
    if (op.in_grace) begin
      grace_acks++;
      if ($realtime - notready_since > grace_latest) begin
        grace_latest = $realtime - notready_since;
      end
    end

    if (op.in_grace) begin
      // Acknowledged as the core reset reached the crossing: the sweep undoes it
      if (op.we) begin
        model.resolve_write(op.records, 1'b0, cycle);
      end else if (op.check == CHECK_MODEL && op.addr != ADDR_ID && op.addr != ADDR_PARAMS) begin
        op.check = CHECK_NONE;
      end
    end else if (op.we) begin
      model.complete_write(op.addr, op.wdata, cycle, op.records);
    end
    if (op.we) begin
      if (reg_rdata !== 32'd0) begin
        fail($sformatf("reg_rdata %h on a write acknowledge", reg_rdata));
      end
    end else begin
      check_read(op);
    end

    // Latency bound
    if (!op.exempt && op.core_resets == core_resets) begin
      bound = traffic_since(op.raise_cycle - 40) ? BOUND_TRAFFIC : BOUND_IDLE;
      if (op.latency > bound) begin
        fail($sformatf("access to %h took %0d mgmt_clk cycles, bound %0d", op.addr, op.latency, bound));
      end
      if (bound == BOUND_TRAFFIC && op.latency > max_reg_latency_traffic) begin
        max_reg_latency_traffic = op.latency;
      end
      if (bound == BOUND_IDLE && op.latency > max_reg_latency_idle) begin
        max_reg_latency_idle = op.latency;
      end
    end
    op.done = 1'b1;
  endfunction

  always @(posedge mgmt_clk) begin
    tb_op next;
    if (!mgmt_rst_n) begin
      if (reg_ack) begin
        fail("reg_ack high while mgmt_rst_n is low");
      end
      reg_req      <= 1'b0;
      rdata_known  = 1'b0;
      ack_previous = 1'b0;
      mgmt_release_edge = mgmt_edge + 1;
    end else begin
      if (reg_ack) begin
        if (ack_previous) begin
          fail("reg_ack high for more than one mgmt_clk cycle");
        end
        if (reg_current == null) begin
          fail("reg_ack with no access raised");
        end
        if (!core_ready && $realtime - notready_since > ACK_GRACE) begin
          fail($sformatf("reg_ack during core reset or sweep (%0.3f ns after the core left ready)",
                         $realtime - notready_since));
        end
        finish_access(reg_current);
        rdata_known = 1'b1;
        rdata_last  = reg_rdata;
        next        = null;
        if (reg_current.hold && reg_q.size() > 0) begin
          next = reg_q.pop_front();
        end
        reg_current = null;
        if (next != null) begin
          start_access(next);
        end else begin
          reg_req <= 1'b0;
        end
      end else begin
        if (rdata_known && reg_rdata !== rdata_last) begin
          fail("reg_rdata changed between acknowledges");
        end
        if (reg_current == null && reg_q.size() > 0 && !reg_req) begin
          start_access(reg_q.pop_front());
        end
      end
      ack_previous = reg_ack;
    end
    mgmt_edge++;
  end

  // ====================================================================
  // Register access tasks
  // ====================================================================

  function automatic tb_op make_op(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                                   input int check);
    tb_op op;
    op       = new();
    op.we    = we;
    op.addr  = addr;
    op.wdata = we ? wdata : 32'd0;
    op.check = check;
    return op;
  endfunction

  task automatic wait_access(input tb_op op);
    int waited;
    waited = 0;
    while (!op.done) begin
      @(posedge mgmt_clk);
      waited++;
      if (waited > ACCESS_TIMEOUT) begin
        fail($sformatf("access to %h not acknowledged within %0d mgmt_clk cycles", op.addr, ACCESS_TIMEOUT));
      end
    end
  endtask

  task automatic run_ops(input tb_op ops[$], input bit held);
    foreach (ops[i]) begin
      ops[i].hold = held && i + 1 < ops.size();
      reg_q.push_back(ops[i]);
    end
    foreach (ops[i]) begin
      wait_access(ops[i]);
    end
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    tb_op op;
    op = make_op(1'b1, addr, data, CHECK_NONE);
    reg_q.push_back(op);
    wait_access(op);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    tb_op op;
    op = make_op(1'b0, addr, 32'd0, CHECK_MODEL);
    reg_q.push_back(op);
    wait_access(op);
    data = op.rdata;
  endtask

  task automatic reg_read_raw(input logic [15:0] addr, output logic [31:0] data);
    tb_op op;
    op = make_op(1'b0, addr, 32'd0, CHECK_NONE);
    reg_q.push_back(op);
    wait_access(op);
    data = op.rdata;
  endtask

  function automatic logic [15:0] counter_address(input int lane, input int bank, input int vf);
    return ADDR_COUNTER + 16'(512 * lane + 128 * bank + vf);
  endfunction

  // ====================================================================
  // Configuration
  // ====================================================================

  function automatic void plan_classes();
    class_plan[0]  = {16'hFFFF, 16'h0800};
    class_plan[1]  = {16'hFFFF, 16'h86DD};
    class_plan[2]  = {16'hFFFF, 16'h0806};
    class_plan[3]  = {16'hFFFF, 16'h88F7};
    class_plan[4]  = {16'hFFFE, 16'h8847};
    class_plan[5]  = {16'hFFFF, 16'h88CC};
    class_plan[6]  = {16'hF800, 16'h0000};
    class_plan[7]  = {16'hF000, 16'h9000};
    class_plan[8]  = {16'hFFFF, 16'h8906};
    class_plan[9]  = {16'hFF00, 16'h2200};
    class_plan[10] = {16'hFFFF, 16'h8035};
    class_plan[11] = {16'hFFF0, 16'hA5A0};
    class_plan[12] = {16'hFFFF, 16'h0842};
    class_plan[13] = {16'h0F0F, 16'h0303};
    class_plan[14] = {16'hFFFF, 16'h8809};
    class_plan[15] = {16'h0000, 16'h0000};
    ethertype_pool = '{16'h0800, 16'h86DD, 16'h0806, 16'h88F7, 16'h8847, 16'h8848, 16'h8846, 16'h88CC,
                       16'h05DC, 16'h0040, 16'h9000, 16'h9ABC, 16'h8906, 16'h2201, 16'h22F0, 16'h8035,
                       16'hA5A7, 16'h0842, 16'h1313, 16'h8809, 16'h1234, 16'hBEEF, 16'h8A88, 16'h0801};
  endfunction

  function automatic bit class_match(input logic [15:0] ethertype, input logic [15:0] mask);
    for (int i = 0; i < 16; i++) begin
      if (mask[i] && ((ethertype ^ class_plan[i][15:0]) & class_plan[i][31:16]) == 16'd0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic write_classes();
    tb_op ops[$];
    for (int i = 0; i < 16; i++) begin
      ops.push_back(make_op(1'b1, ADDR_CLASS + 16'(i), class_plan[i], CHECK_NONE));
    end
    run_ops(ops, 1'b1);
  endtask

  function automatic int free_vf_number(input int lane);
    int vf;
    do begin
      vf = rnd_range(0, 127);
    end while (vf_used[lane][vf] != 0);
    vf_used[lane][vf] = 1;
    return vf;
  endfunction

  function automatic tb_vf plan_vf(input int lane, input logic [1:0] mode);
    tb_vf vf_entry;
    int   count;
    vf_entry            = new();
    vf_entry.lane       = lane;
    vf_entry.vf         = free_vf_number(lane);
    vf_entry.gvf        = {lane[0], 7'(vf_entry.vf)};
    vf_entry.mode       = mode;
    vf_entry.stci       = random_tci(12'(rnd()));
    vf_entry.ctci       = random_tci(12'(rnd_range(1, 4095)));
    do begin
      vf_entry.class_mask = 16'(rnd()) & 16'h7FFF;
      if (chance(10)) begin
        vf_entry.class_mask[15] = 1'b1;
      end
      vf_entry.ethertype.delete();
      foreach (ethertype_pool[i]) begin
        if (class_match(ethertype_pool[i], vf_entry.class_mask)) begin
          vf_entry.ethertype.push_back(ethertype_pool[i]);
        end
      end
    end while (vf_entry.ethertype.size() == 0 || vf_entry.ethertype.size() == ethertype_pool.size());
    count = rnd_range(1, 2);
    for (int i = 0; i < count; i++) begin
      vf_entry.sa.push_back(random_sa());
    end
    if (chance(70)) begin
      vf_entry.vid.push_back(12'd0);
    end
    count = rnd_range(1, 2);
    for (int i = 0; i < count; i++) begin
      vf_entry.vid.push_back(12'(rnd_range(1, 4095)));
    end
    return vf_entry;
  endfunction

  function automatic int claim_mac_way(input int index);
    for (int w = 0; w < model.mac_ways; w++) begin
      if (!mac_claimed[index][w]) begin
        mac_claimed[index][w] = 1'b1;
        return w;
      end
    end
    return -1;
  endfunction

  function automatic int claim_vlan_way(input int index);
    for (int w = 0; w < VLAN_WAYS; w++) begin
      if (!vlan_claimed[index][w]) begin
        vlan_claimed[index][w] = 1'b1;
        return w;
      end
    end
    return -1;
  endfunction

  // Accesses that place one MAC entry, or none when the index is full
  function automatic void add_mac_ops(ref tb_op ops[$], input logic [47:0] sa, input logic [7:0] gvf,
                                      input bit valid, input logic [6:0] reserved);
    int index;
    int way;
    index = hash_mac(sa, gvf);
    way   = claim_mac_way(index);
    if (way < 0) begin
      return;
    end
    ops.push_back(make_op(1'b1, ADDR_STAGE1, {reserved, valid, gvf, sa[47:32]}, CHECK_NONE));
    ops.push_back(make_op(1'b1, ADDR_MAC + 16'(256 * way + index), sa[31:0], CHECK_NONE));
  endfunction

  function automatic void add_vlan_ops(ref tb_op ops[$], input logic [11:0] vid, input logic [7:0] gvf);
    int index;
    int way;
    index = hash_vlan(vid, gvf);
    way   = claim_vlan_way(index);
    if (way < 0) begin
      return;
    end
    ops.push_back(make_op(1'b1, ADDR_VLAN + 16'(256 * way + index), {11'd0, 1'b1, gvf, vid}, CHECK_NONE));
  endfunction

  function automatic void add_policy_ops(ref tb_op ops[$], input tb_vf vf_entry);
    ops.push_back(make_op(1'b1, ADDR_STAGE1, {14'd0, vf_entry.mode, vf_entry.class_mask}, CHECK_NONE));
    ops.push_back(make_op(1'b1, ADDR_POLICY + 16'(vf_entry.gvf), {vf_entry.ctci, vf_entry.stci}, CHECK_NONE));
  endfunction

  function automatic void add_vf_ops(ref tb_op ops[$], input tb_vf vf_entry);
    add_policy_ops(ops, vf_entry);
    foreach (vf_entry.sa[i]) begin
      add_mac_ops(ops, vf_entry.sa[i], vf_entry.gvf, 1'b1, 7'd0);
    end
    foreach (vf_entry.vid[i]) begin
      add_vlan_ops(ops, vf_entry.vid[i], vf_entry.gvf);
    end
  endfunction

  task automatic configure_vfs(input tb_vf vfs[$]);
    tb_op ops[$];
    foreach (vfs[i]) begin
      add_vf_ops(ops, vfs[i]);
    end
    run_ops(ops, 1'b1);
  endtask

  // VFs of every mode on both lanes, written through the port
  task automatic setup_scenario(input int per_lane);
    tb_vf vfs[$];
    tb_vf vf_entry;
    write_classes();
    for (int l = 0; l < 2; l++) begin
      lane_vfs[l].delete();
      for (int i = 0; i < per_lane; i++) begin
        vf_entry = plan_vf(l, 2'(i + l));
        lane_vfs[l].push_back(vf_entry);
        all_vfs.push_back(vf_entry);
        vfs.push_back(vf_entry);
      end
    end
    configure_vfs(vfs);
  endtask

  // Rewrites the tables of known VFs after a core reset swept them
  task automatic restore_scenario();
    tb_vf vfs[$];
    write_classes();
    foreach (all_vfs[i]) begin
      vfs.push_back(all_vfs[i]);
    end
    configure_vfs(vfs);
  endtask

  task automatic check_counters(input tb_vf vfs[$]);
    tb_op ops[$];
    foreach (vfs[i]) begin
      for (int k = 0; k < 4; k++) begin
        ops.push_back(make_op(1'b0, counter_address(vfs[i].lane, k, vfs[i].vf), 32'd0, CHECK_MODEL));
      end
    end
    ops.push_back(make_op(1'b0, ADDR_COUNTER_HI, 32'd0, CHECK_MODEL));
    run_ops(ops, 1'b1);
  endtask

  // Each counter read is followed by COUNTER_HI, so all 64 bits are checked
  task automatic check_counters_whole(input tb_vf vfs[$], output int nonzero_high);
    tb_op ops[$];
    foreach (vfs[i]) begin
      for (int k = 0; k < 4; k++) begin
        ops.push_back(make_op(1'b0, counter_address(vfs[i].lane, k, vfs[i].vf), 32'd0, CHECK_MODEL));
        ops.push_back(make_op(1'b0, ADDR_COUNTER_HI, 32'd0, CHECK_MODEL));
      end
    end
    run_ops(ops, 1'b1);
    nonzero_high = 0;
    foreach (ops[i]) begin
      if (ops[i].addr == ADDR_COUNTER_HI && ops[i].rdata != 32'd0) begin
        nonzero_high++;
      end
    end
  endtask

  // Count placed in a counter SRAM through its model, and in the reference model
  function automatic void preset_counter(input int lane, input int bank, input int vf, input longint unsigned value);
    int id;
    id = txas_sram_pkg::find($sformatf("counters%0d.g_bank[%0d].", lane, bank));
    if (id < 0) begin
      fail($sformatf("no single SRAM model found for lane %0d counter bank %0d", lane, bank));
      return;
    end
    txas_sram_pkg::preset(id, vf, {64'd0, value});
    model.preset_counter(lane, bank, vf, value);
  endfunction

  // ====================================================================
  // Traffic control
  // ====================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (!core_ready) begin
      @(posedge core_clk);
      waited++;
      if (waited > 2000) begin
        fail("core never left reset and sweep");
      end
    end
  endtask

  task automatic start_traffic(input int lane, input int frames, input int profile, input int bad_percent);
    gen_profile[lane]   = profile;
    gen_bad[lane]       = bad_percent;
    gen_remaining[lane] = frames;
    lane_enable[lane]   = 1'b1;
  endtask

  task automatic wait_sent(input longint limit);
    longint start;
    start = cycle;
    while (gen_remaining[0] > 0 || gen_remaining[1] > 0 || send_q[0].size() > 0 || send_q[1].size() > 0 ||
           current[0] != null || current[1] != null) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail("scheduler side stalled: frames not accepted in time");
      end
    end
  endtask

  // Sends out everything, lets the MACs drain and settles every frame
  task automatic quiesce();
    longint start;
    wait_sent(200000);
    ready_mode[0] = READY_ALWAYS;
    ready_mode[1] = READY_ALWAYS;
    start = cycle;
    while (cycle - last_activity < QUIET_CYCLES) begin
      @(posedge core_clk);
      if (cycle - start > 100000) begin
        fail("lanes never went quiet");
      end
    end
    settle_remaining();
    check_deferred();
    model.prune_log();
  endtask

  task automatic open_window();
    for (int l = 0; l < 2; l++) begin
      window[l]        = 1'b1;
      in_first[l]      = -1;
      in_last[l]       = -1;
      in_beats[l]      = 0;
      in_stalls[l]     = 0;
      reservations[l]  = 0;
      last_reserved[l] = 1'b0;
      out_first[l]     = -1;
      out_last[l]      = -1;
      out_beats[l]     = 0;
      max_latency[l]   = 0;
      window_frames[l].delete();
    end
  endtask

  task automatic close_window();
    window[0] = 1'b0;
    window[1] = 1'b0;
  endtask

  // ====================================================================
  // Resets
  // ====================================================================

  task automatic power_on();
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    #(20.0);
    core_rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    txas_sram_pkg::watching = 1'b1;
    wait_core_ready();
  endtask

  // Core reset of the given length, starting an offset into the cycle
  task automatic pulse_core_reset(input real offset, input int length_cycles);
    @(posedge core_clk);
    #(offset);
    core_rst_n = 1'b0;
    #(core_period * length_cycles);
    core_rst_n = 1'b1;
  endtask

  task automatic read_params();
    logic [31:0] value;
    reg_read_raw(ADDR_ID, value);
    if (value != ID_VALUE) begin
      fail($sformatf("ID reads %h", value));
    end
    reg_read_raw(ADDR_PARAMS, value);
    if (value[3:0] < 4 || value[3:0] > 8 || value[7:4] != 4'd4 || value[31:8] != 24'd0) begin
      fail($sformatf("PARAMS reads %h", value));
    end
    model.mac_ways = value[3:0];
  endtask

  // ====================================================================
  // Runs
  // ====================================================================

  // --------------------------------------------------------------------
  // Sustained workload
  // --------------------------------------------------------------------
  task automatic test_workload();
    real    figure;
    real    lane_figure;
    int     latency;
    longint span;
    setup_scenario(8);
    latency_check = 1'b1;
    open_window();
    start_traffic(0, 520, PROFILE_WORKLOAD, 20);
    start_traffic(1, 520, PROFILE_WORKLOAD, 20);
    quiesce();
    close_window();
    latency_check = 1'b0;

    figure  = 2.0;
    latency = 0;
    for (int l = 0; l < 2; l++) begin
      span        = in_last[l] - in_first[l] + 1;
      lane_figure = real'(in_beats[l] + reservations[l] - longint'(last_reserved[l])) / real'(span);
      $display("lane %0d: %0d beats, %0d inserted beats, %0d cycles, %0d passed, %0d dropped, latency %0d",
               l, in_beats[l], reservations[l], span, passed_frames[l], dropped_frames[l], max_latency[l]);
      if (lane_figure < figure) begin
        figure = lane_figure;
      end
      if (max_latency[l] > latency) begin
        latency = max_latency[l];
      end
    end
    $display("FIGURE beats_per_cycle %0.4f", figure);
    $display("FIGURE latency_cycles %0d", latency);
    if (figure < 1.0) begin
      fail($sformatf("sustained throughput %0.4f beats per cycle is below one", figure));
    end
    check_counters(all_vfs);
  endtask

  // --------------------------------------------------------------------
  // MAC backpressure
  // --------------------------------------------------------------------
  task automatic test_backpressure();
    int patterns[5] = '{READY_SINGLE, READY_ALTERNATE, READY_LONG, READY_RANDOM, READY_MIXED};
    setup_scenario(8);
    foreach (patterns[p]) begin
      for (int l = 0; l < 2; l++) begin
        ready_mode[l]    = patterns[(p + l) % 5];
        ready_percent[l] = 40 + 30 * l;
        ready_count[l]   = 0;
      end
      start_traffic(0, 60, PROFILE_WORKLOAD, 20);
      start_traffic(1, 60, PROFILE_WORKLOAD, 20);
      wait_sent(200000);
    end
    quiesce();
    check_counters(all_vfs);
  endtask

  // --------------------------------------------------------------------
  // Latency per tag mode
  // --------------------------------------------------------------------
  task automatic latency_burst(input tb_vf vfs[2], input int lengths[$], input int count);
    longint all_stalls;
    longint expected_idle;
    longint idle;
    for (int l = 0; l < 2; l++) begin
      for (int i = 0; i < count; i++) begin
        send_q[l].push_back(make_frame(vfs[l], lengths[i % lengths.size()], 1'b1));
      end
    end
    open_window();
    lane_enable[0] = 1'b1;
    lane_enable[1] = 1'b1;
    quiesce();
    close_window();
    for (int l = 0; l < 2; l++) begin
      longint first_at;
      longint last_at;
      longint next_at;
      longint spacing;
      bit     spill;
      all_stalls    = 0;
      expected_idle = 0;
      first_at      = -10;
      last_at       = -10;
      next_at       = 0;
      spacing       = 0;
      spill         = 1'b0;
      foreach (window_frames[l][i]) begin
        header_t header;
        longint  earliest;
        int      count;
        header = parse_header(window_frames[l][i].data);
        if (vfs[l].mode == MODE_STRIP && header.form == FORM_PRIORITY) begin
          expected_idle++;
        end

        // Earliest release under the spacing and reservation rules
        all_stalls += longint'(spill);
        count    = beats_of(window_frames[l][i].data.size());
        earliest = first_at + 2;
        if (count == 1 && earliest < last_at + 2) begin
          earliest = last_at + 2;
        end
        if (next_at < earliest) begin
          spacing += earliest - next_at;
          next_at  = earliest;
        end
        first_at = next_at;
        last_at  = first_at + count - 1;
        spill    = count > 1 && needs_reservation(vfs[l].mode, FORM_UNTAGGED, window_frames[l][i].data.size());
        next_at  = last_at + 1 + longint'(spill);
        if (window_frames[l][i].verdict != VERDICT_PASS) begin
          fail($sformatf("lane %0d frame %0d of a latency burst was dropped", l, window_frames[l][i].id));
        end

        // Release to output is fixed, so only the skid adds latency. The skid
        // holds nothing but a one-beat frame right after a frame end, for one cycle.
        if (i > 0) begin
          int allowed;
          allowed = window_frames[l][0].latency;
          if (count == 1 && beats_of(window_frames[l][i - 1].data.size()) > 1) begin
            allowed++;
          end
          if (window_frames[l][i].latency > allowed) begin
            fail($sformatf("lane %0d frame %0d (%0d bytes) latency %0d, burst start %0d: it waited in the skid",
                           l, window_frames[l][i].id, window_frames[l][i].data.size(),
                           window_frames[l][i].latency, window_frames[l][0].latency));
          end
        end
      end

      // Spacing idles both sides, a reserved cycle only the input
      all_stalls    += spacing;
      expected_idle += spacing;
      idle = (out_last[l] - out_first[l] + 1) - out_beats[l];
      $display("mode %0d, %0d bytes first, lane %0d: latency %0d, input stalls %0d (at most %0d), output gaps %0d (at most %0d)",
               vfs[l].mode, lengths[0], l, max_latency[l], in_stalls[l], all_stalls, idle, expected_idle);
      // A lane may do better than the reservations and strip gaps allow, never worse
      if (in_stalls[l] > all_stalls) begin
        fail($sformatf("lane %0d input stalled %0d cycles in a burst, at most %0d allowed", l, in_stalls[l],
                       all_stalls));
      end
      if (idle > expected_idle) begin
        fail($sformatf("lane %0d output had %0d idle cycles in a burst, at most %0d allowed", l, idle,
                       expected_idle));
      end
    end
  endtask

  task automatic test_latency();
    tb_vf modes[2][4];
    tb_vf pair[2];
    tb_vf vfs[$];
    int   patterns[8][$] = '{'{64}, '{65}, '{96}, '{1518}, '{20}, '{60, 20, 20, 20}, '{64, 24}, '{33, 18, 96, 30}};
    write_classes();
    for (int l = 0; l < 2; l++) begin
      for (int m = 0; m < 4; m++) begin
        modes[l][m] = plan_vf(l, 2'(m));
        if (!has_vid(modes[l][m], 12'd0)) begin
          modes[l][m].vid.push_back(12'd0);
        end
        lane_vfs[l].push_back(modes[l][m]);
        all_vfs.push_back(modes[l][m]);
        vfs.push_back(modes[l][m]);
      end
    end
    configure_vfs(vfs);
    latency_check = 1'b1;
    for (int m = 0; m < 4; m++) begin
      foreach (patterns[i]) begin
        pair[0] = modes[0][m];
        pair[1] = modes[1][(m + 1 + i) % 4];
        latency_burst(pair, patterns[i], patterns[i][0] > 1000 ? 3 : 10);
      end
    end
    latency_check = 1'b0;
    check_counters(all_vfs);
    every_vf_modes();
  endtask

  // --------------------------------------------------------------------
  // Tag mode of every VF
  // --------------------------------------------------------------------
  // Every VF gets its own policy and an untagged frame that passes in each
  // mode, so a lane mode that differs from the policy entry shows as a drop.
  // The second pass puts every VF in another mode, so a VF that shared the
  // mode of the last write in one pass does not in the other.
  task automatic every_vf_modes();
    tb_vf        vfs[$];
    tb_vf        vf_entry;
    tb_op        ops[$];
    logic [15:0] class_mask;
    int          dropped_before[2];

    for (int l = 0; l < 2; l++) begin
      for (int v = 0; v < 128; v++) begin
        vf_entry      = new();
        vf_entry.lane = l;
        vf_entry.vf   = v;
        vf_entry.gvf  = {l[0], 7'(v)};
        vf_entry.sa.push_back(colliding_sa(vf_entry.gvf, int'(vf_entry.gvf ^ 8'h5C)));
        vf_entry.vid.push_back(12'd0);
        vf_entry.ethertype.push_back(16'h0800);
        add_mac_ops(ops, vf_entry.sa[0], vf_entry.gvf, 1'b1, 7'd0);
        add_vlan_ops(ops, 12'd0, vf_entry.gvf);
        vfs.push_back(vf_entry);
      end
    end
    run_ops(ops, 1'b1);

    for (int pass = 0; pass < 2; pass++) begin
      dropped_before[0] = dropped_frames[0];
      dropped_before[1] = dropped_frames[1];
      ops.delete();
      for (int m = 0; m < 4; m++) begin
        class_mask = (16'(rnd()) & 16'h7FFF) | 16'h0001;
        ops.push_back(make_op(1'b1, ADDR_STAGE1, {14'd0, 2'(m), class_mask}, CHECK_NONE));
        foreach (vfs[i]) begin
          if (2'(vfs[i].vf + vfs[i].lane + pass) == 2'(m)) begin
            vfs[i].mode       = 2'(m);
            vfs[i].class_mask = class_mask;
            vfs[i].stci       = random_tci(12'(rnd()));
            vfs[i].ctci       = random_tci(12'(rnd_range(1, 4095)));
            ops.push_back(make_op(1'b1, ADDR_POLICY + 16'(vfs[i].gvf), {vfs[i].ctci, vfs[i].stci}, CHECK_NONE));
          end
        end
      end
      run_ops(ops, 1'b1);

      foreach (vfs[i]) begin
        send_q[vfs[i].lane].push_back(build_frame(vfs[i].lane, vfs[i].vf, vfs[i].sa[0], BUILD_UNTAGGED, 12'd0,
                                                  16'h0800, rnd_range(60, 130)));
      end
      lane_enable[0] = 1'b1;
      lane_enable[1] = 1'b1;
      quiesce();
      for (int l = 0; l < 2; l++) begin
        if (dropped_frames[l] != dropped_before[l]) begin
          fail($sformatf("lane %0d dropped %0d frames with every VF's policy written", l,
                         dropped_frames[l] - dropped_before[l]));
        end
      end
    end
    check_counters(vfs);
  endtask

  // --------------------------------------------------------------------
  // Register traffic under full load
  // --------------------------------------------------------------------
  function automatic void add_target_ops(ref tb_op ops[$], input tb_vf target, input tb_vf traffic[$]);
    add_vf_ops(ops, target);
    ops.push_back(make_op(1'b0, counter_address(traffic[0].lane, BANK_FRAMES, traffic[0].vf), 32'd0, CHECK_DEFER));
    ops.push_back(make_op(1'b0, counter_address(traffic[1].lane, BANK_BYTES, traffic[1].vf), 32'd0, CHECK_DEFER));
    ops.push_back(make_op(1'b0, ADDR_COUNTER_HI, 32'd0, CHECK_MODEL));
    ops.push_back(make_op(1'b0, ADDR_STAGE1, 32'd0, CHECK_MODEL));
    ops.push_back(make_op(1'b0, ADDR_CLASS + 16'(rnd_range(0, 15)), 32'd0, CHECK_MODEL));
    ops.push_back(make_op(1'b0, counter_address(traffic[1].lane, BANK_SPOOF, traffic[1].vf), 32'd0, CHECK_DEFER));
    ops.push_back(make_op(1'b0, ADDR_ID, 32'd0, CHECK_MODEL));
  endfunction

  task automatic probe_vfs(input tb_vf vfs[$]);
    foreach (vfs[v]) begin
      foreach (vfs[v].sa[s]) begin
        send_q[vfs[v].lane].push_back(build_frame(vfs[v].lane, vfs[v].vf, vfs[v].sa[s], BUILD_UNTAGGED, 12'd0,
                                                  vfs[v].ethertype[0], rnd_range(64, 200)));
      end
      foreach (vfs[v].vid[i]) begin
        send_q[vfs[v].lane].push_back(build_frame(vfs[v].lane, vfs[v].vf, vfs[v].sa[0],
                                                  vfs[v].vid[i] == 0 ? BUILD_PRIORITY : BUILD_CTAG,
                                                  vfs[v].vid[i], vfs[v].ethertype[0], rnd_range(64, 200)));
      end
      for (int i = 0; i < 3; i++) begin
        send_q[vfs[v].lane].push_back(make_frame(vfs[v], rnd_range(60, 200), 1'b1));
      end
    end
    lane_enable[0] = 1'b1;
    lane_enable[1] = 1'b1;
  endtask

  task automatic test_regtraffic();
    tb_vf   traffic[$];
    tb_vf   targets[$];
    tb_vf   target;
    tb_op   ops[$];
    longint stalls_before[2];
    int     slot_ops;
    logic [31:0] value;

    write_classes();
    for (int l = 0; l < 2; l++) begin
      target = plan_vf(l, MODE_TRANSPARENT);
      target.vid.delete();
      target.vid.push_back(12'd0);
      target.ethertype.delete();
      target.class_mask = 16'h0001;
      target.ethertype.push_back(16'h0800);
      lane_vfs[l].push_back(target);
      all_vfs.push_back(target);
      traffic.push_back(target);
    end
    configure_vfs(traffic);

    // Full 64-byte traffic at both phase offsets, then any frame size
    for (int phase = 0; phase < 3; phase++) begin
      while ((cycle % 2) != (phase % 2)) begin
        @(posedge core_clk);
      end
      open_window();
      for (int l = 0; l < 2; l++) begin
        start_traffic(l, 1000000, phase < 2 ? PROFILE_FIXED : PROFILE_SHORT, phase < 2 ? 0 : 10);
        gen_length[l] = 64;
      end
      wait_cycles(200);
      for (int l = 0; l < 2; l++) begin
        stalls_before[l] = in_stalls[l];
      end
      slot_ops = 0;
      for (int round = 0; round < 4; round++) begin
        target = plan_vf(round % 2, 2'(rnd_range(0, 3)));
        targets.push_back(target);
        ops.delete();
        add_target_ops(ops, target, traffic);
        foreach (ops[i]) begin
          if (model.is_table_address(ops[i].addr) || model.is_counter_address(ops[i].addr)) begin
            slot_ops++;
          end
        end
        run_ops(ops, round != 1);
      end
      for (int l = 0; l < 2; l++) begin
        $display("phase %0d lane %0d: %0d input beats lost to %0d slot accesses", phase, l,
                 in_stalls[l] - stalls_before[l], slot_ops);
        if (phase < 2 && in_stalls[l] - stalls_before[l] > 2 * slot_ops) begin
          fail($sformatf("lane %0d lost %0d input beats to %0d register accesses", l,
                         in_stalls[l] - stalls_before[l], slot_ops));
        end
      end
      gen_remaining[0] = 0;
      gen_remaining[1] = 0;
      quiesce();
      close_window();
    end
    $display("register latency under traffic: at most %0d mgmt_clk cycles", max_reg_latency_traffic);

    // Every entry written under traffic, through verdicts and counters
    foreach (targets[i]) begin
      lane_vfs[targets[i].lane].push_back(targets[i]);
      all_vfs.push_back(targets[i]);
    end
    probe_vfs(targets);
    quiesce();
    foreach (targets[i]) begin
      reg_read(counter_address(targets[i].lane, BANK_FRAMES, targets[i].vf), value);
      if (value == 0) begin
        fail($sformatf("no frame of VF %0d passed after its entries were written under traffic", targets[i].gvf));
      end
    end
    check_counters(all_vfs);
    $display("register latency idle: at most %0d mgmt_clk cycles", max_reg_latency_idle);
  endtask

  // --------------------------------------------------------------------
  // Core reset alone
  // --------------------------------------------------------------------
  task automatic test_reset_core();
    tb_op        first;
    tb_op        check_op;
    logic [31:0] value;
    setup_scenario(6);
    for (int round = 0; round < 3; round++) begin
      ready_mode[0]    = round == 1 ? READY_RANDOM : READY_ALWAYS;
      ready_mode[1]    = READY_SINGLE;
      ready_percent[0] = 70;
      start_traffic(0, 100000, PROFILE_WORKLOAD, 20);
      start_traffic(1, 100000, PROFILE_SHORT, 20);
      wait_cycles(rnd_range(600, 1500));

      // A register access in flight
      reg_q.push_back(make_op(1'b1, ADDR_CLASS + 16'(rnd_range(0, 15)), rnd(), CHECK_NONE));
      wait_cycles(rnd_range(0, 40));
      fork
        pulse_core_reset(real'(rnd_range(10, 990)) * core_period / 1000.0, 4 + (round == 2 ? rnd_range(1, 9) : 0));
      join

      // Access in the first cycle after the release
      first = make_op(1'b1, ADDR_CLASS + 16'd7, 32'h5A5A_0000 | 32'(round), CHECK_NONE);
      reg_q.push_back(first);
      wait_core_ready();
      wait_access(first);
      while (reg_q.size() > 0 || reg_current != null) begin
        @(posedge mgmt_clk);
      end
      check_op = make_op(1'b0, ADDR_CLASS + 16'd7, 32'd0, CHECK_MODEL);
      reg_q.push_back(check_op);
      wait_access(check_op);
      reg_read(ADDR_STAGE1, value);

      // Swept tables drop everything until rewritten
      start_traffic(0, 20, PROFILE_RANGE, 0);
      start_traffic(1, 20, PROFILE_RANGE, 0);
      gen_min[0] = 1;
      gen_max[0] = 200;
      gen_min[1] = 1;
      gen_max[1] = 200;
      quiesce();
      check_counters(all_vfs);
      restore_scenario();
      start_traffic(0, 80, PROFILE_WORKLOAD, 20);
      start_traffic(1, 80, PROFILE_SHORT, 20);
      quiesce();
      check_counters(all_vfs);
    end
    scan_mode_phase();
  endtask

  // --------------------------------------------------------------------
  // Scan mode with the clocks running
  // --------------------------------------------------------------------
  // Scan mode holds the SRAM enables off and bypasses the reset
  // synchronizers. Nothing reads the tables or counters while it is high.
  task automatic scan_mode_phase();
    tb_vf        target;
    tb_op        ops[$];
    logic [47:0] sa;
    int          delay_function;
    int          delay_scan;
    logic [31:0] value;

    // Table writes in scan mode reach only the flip-flops
    target = lane_vfs[0][0];
    sa     = random_sa();
    scan_mode = 1'b1;
    model.sram_enabled = 1'b0;
    ops.push_back(make_op(1'b1, ADDR_STAGE1, {14'd0, target.mode, 16'h0000}, CHECK_NONE));
    ops.push_back(make_op(1'b1, ADDR_POLICY + 16'(target.gvf), ~{target.ctci, target.stci}, CHECK_NONE));
    add_mac_ops(ops, sa, target.gvf, 1'b1, 7'd0);
    add_vlan_ops(ops, 12'd0, target.gvf);
    run_ops(ops, 1'b1);
    wait_cycles(4);
    scan_mode = 1'b0;
    model.sram_enabled = 1'b1;
    for (int i = 0; i < 6; i++) begin
      send_q[0].push_back(make_frame(target, rnd_range(60, 200), 1'b1));
    end
    send_q[0].push_back(build_frame(0, target.vf, sa, BUILD_UNTAGGED, 12'd0, target.ethertype[0], 80));
    lane_enable[0] = 1'b1;
    quiesce();
    check_counters(all_vfs);

    // Ready after a core reset, without and with the synchronizer bypass
    pulse_core_reset(0.3 * core_period, 4);
    wait_core_ready();
    delay_function = ready_delay;
    scan_mode = 1'b1;
    model.sram_enabled = 1'b0;
    wait_cycles(4);
    pulse_core_reset(0.3 * core_period, 4);
    wait_core_ready();
    delay_scan = ready_delay;
    reg_read(ADDR_ID, value);
    $display("sch_tready rises %0d cycles after a core reset, %0d in scan mode", delay_function, delay_scan);
    if (delay_scan != delay_function - 2) begin
      fail($sformatf("sch_tready rose %0d cycles after a core reset in scan mode, %0d without: the bypass must save the two synchronizer cycles",
                     delay_scan, delay_function));
    end

    // Back to function, with a reset that sweeps the SRAMs
    scan_mode = 1'b0;
    model.sram_enabled = 1'b1;
    wait_cycles(4);
    pulse_core_reset(0.3 * core_period, 4);
    wait_core_ready();
    restore_scenario();
    start_traffic(0, 60, PROFILE_WORKLOAD, 20);
    start_traffic(1, 60, PROFILE_SHORT, 20);
    quiesce();
    check_counters(all_vfs);
  endtask

  // --------------------------------------------------------------------
  // Management reset alone
  // --------------------------------------------------------------------
  task automatic pulse_mgmt_reset(input real offset, input int length_cycles, input tb_op first);
    @(posedge mgmt_clk);
    #(offset);
    mgmt_reset_now(length_cycles, first);
  endtask

  task automatic mgmt_reset_now(input int length_cycles, input tb_op first);
    mgmt_rst_n = 1'b0;
    #(MGMT_PERIOD * length_cycles);
    if (first != null) begin
      reg_q.push_back(first);
    end
    mgmt_rst_n = 1'b1;
  endtask

  task automatic test_reset_mgmt();
    tb_vf        targets[$];
    tb_vf        target;
    tb_op        pending;
    tb_op        first;
    tb_op        ops[$];
    tb_op        single[$];
    tb_op        cut[$];
    tb_vf        fill[$];
    tb_vf        saved[2][$];
    real         cut_at;
    int          cut_target[$];
    logic [47:0] cut_sa[$];
    tb_frame     probes[$];
    tb_frame     frame;
    logic [47:0] sa;
    logic [11:0] vid;
    int          latency;
    int          index;
    logic [31:0] old_value;

    setup_scenario(4);
    for (int l = 0; l < 2; l++) begin
      target = plan_vf(l, MODE_TRANSPARENT);
      target.vid.delete();
      target.vid.push_back(12'd0);
      targets.push_back(target);
    end
    configure_vfs(targets);

    // Alone in mid-traffic, with an access in flight
    start_traffic(0, 1000000, PROFILE_WORKLOAD, 20);
    start_traffic(1, 1000000, PROFILE_SHORT, 20);
    for (int round = 0; round < 4; round++) begin
      wait_cycles(rnd_range(100, 400));
      index     = 12 + round;
      old_value = model.class_entry[index];
      pending   = make_op(1'b1, ADDR_CLASS + 16'(index), rnd() | 32'h1, CHECK_NONE);
      reg_q.push_back(pending);
      while (!pending.started) begin
        @(posedge mgmt_clk);
      end
      repeat (rnd_range(0, 6)) @(posedge mgmt_clk);
      first = make_op(1'b0, ADDR_CLASS + 16'(index), 32'd0, CHECK_ALLOWED);
      pulse_mgmt_reset(real'(rnd_range(50, 3950)) / 1000.0, 4 + (round == 3 ? 2 : 0), first);
      if (pending.dropped) begin
        first.allowed.push_back(old_value);
      end
      first.allowed.push_back(pending.wdata);
      wait_access(first);
      if (pending.dropped) begin
        model.resolve_write(pending.records, first.rdata == pending.wdata, cycle);
      end
    end

    // A table write cut in each of its cycles under full 64-byte traffic, then a new write at once
    gen_remaining[0] = 0;
    gen_remaining[1] = 0;
    quiesce();
    for (int l = 0; l < 2; l++) begin
      target = plan_vf(l, MODE_TRANSPARENT);
      target.vid.delete();
      target.vid.push_back(12'd0);
      target.class_mask = 16'h0001;
      target.ethertype.delete();
      target.ethertype.push_back(16'h0800);
      fill.push_back(target);
    end
    configure_vfs(fill);
    foreach (fill[i]) begin
      all_vfs.push_back(fill[i]);
      saved[i] = lane_vfs[i];
      lane_vfs[i].delete();
      lane_vfs[i].push_back(fill[i]);
      start_traffic(i, 1000000, PROFILE_FIXED, 0);
      gen_length[i] = 64;
    end
    wait_cycles(100);
    latency = 0;
    for (int step = 0; step <= latency + 1; step++) begin
      target = targets[step % 2];
      sa     = random_sa();
      target.sa.push_back(sa);
      ops.delete();
      add_mac_ops(ops, sa, target.gvf, 1'b1, 7'd0);
      if (ops.size() < 2) begin
        continue;
      end
      single.delete();
      single.push_back(ops[0]);
      run_ops(single, 1'b0);
      pending = ops[1];
      reg_q.push_back(pending);
      if (step == 0) begin
        wait_access(pending);
        latency = pending.latency + 1;
        $display("table write under full traffic takes %0d mgmt_clk cycles", pending.latency);
        continue;
      end
      while (!pending.started) begin
        @(negedge mgmt_clk);
      end
      vid = 12'(rnd_range(1, 4095));
      target.vid.push_back(vid);
      ops.delete();
      add_vlan_ops(ops, vid, target.gvf);

      // Cut step 1 falls before the block samples the request
      cut_at = pending.raise_time + MGMT_PERIOD * (step - 1) + real'(rnd_range(200, 3800)) / 1000.0;
      if (cut_at > $realtime) begin
        #(cut_at - $realtime);
      end
      mgmt_reset_now(4, ops[0]);
      wait_access(ops[0]);
      cut.push_back(pending);
      cut_target.push_back(step % 2);
      cut_sa.push_back(sa);
    end
    $display("%0d table writes cut by a management reset", cut.size());

    gen_remaining[0] = 0;
    gen_remaining[1] = 0;
    quiesce();
    lane_vfs[0] = saved[0];
    lane_vfs[1] = saved[1];

    // Each cut write is whole or absent, the write after it is present
    foreach (cut[i]) begin
      target = targets[cut_target[i]];
      frame  = build_frame(target.lane, target.vf, cut_sa[i], BUILD_UNTAGGED, 12'd0, target.ethertype[0], 80);
      probes.push_back(frame);
      send_q[target.lane].push_back(frame);
    end
    foreach (targets[t]) begin
      foreach (targets[t].vid[v]) begin
        send_q[targets[t].lane].push_back(build_frame(targets[t].lane, targets[t].vf, targets[t].sa[0],
                                                      targets[t].vid[v] == 0 ? BUILD_UNTAGGED : BUILD_CTAG,
                                                      targets[t].vid[v], targets[t].ethertype[0], 90));
      end
    end
    lane_enable[0] = 1'b1;
    lane_enable[1] = 1'b1;
    quiesce();
    foreach (cut[i]) begin
      frame = probes[i];
      if (cut[i].dropped) begin
        model.resolve_write(cut[i].records, frame.verdict == VERDICT_PASS, cycle);
      end
      $display("write cut in its cycle %0d: %s", i, !cut[i].dropped ? "acknowledged before the reset" :
               (frame.verdict == VERDICT_PASS ? "carried out whole" : "dropped whole"));
    end
    foreach (targets[t]) begin
      lane_vfs[targets[t].lane].push_back(targets[t]);
      all_vfs.push_back(targets[t]);
    end
    probe_vfs(targets);
    quiesce();
    check_counters(all_vfs);
  endtask

  // --------------------------------------------------------------------
  // Core reset while the acknowledge crosses
  // --------------------------------------------------------------------
  task automatic test_reset_ack();
    tb_op        op;
    tb_op        write_op;
    real         rise;
    real         when;
    logic [15:0] addr;
    logic [31:0] value;
    int          index;
    real         asserted;
    int          acked_before;
    int          acked_during;
    int          acked_after;

    acked_before = 0;
    acked_during = 0;
    acked_after  = 0;
    op = make_op(1'b0, ADDR_ID, 32'd0, CHECK_MODEL);
    reg_q.push_back(op);
    wait_access(op);
    rise = op.ack_time - MGMT_PERIOD - op.raise_time;
    $display("read acknowledge rises %0.3f ns after the request", rise);

    for (int step = 0; step <= 128; step++) begin
      index = step % 16;
      case (step % 3)
        0:       addr = ADDR_ID;
        1:       addr = ADDR_PARAMS;
        default: addr = ADDR_CLASS + 16'(index);
      endcase
      value = 32'h1000_0001 + 32'(step) * 32'h0101_0013;
      if (step % 3 == 2) begin
        write_op = make_op(1'b1, addr, value, CHECK_NONE);
        reg_q.push_back(write_op);
        wait_access(write_op);
        op = make_op(1'b0, addr, 32'd0, CHECK_ALLOWED);
        op.allowed.push_back(value);
        op.allowed.push_back(32'd0);
      end else begin
        op = make_op(1'b0, addr, 32'd0, CHECK_MODEL);
      end
      reg_q.push_back(op);
      while (!op.started) begin
        @(posedge mgmt_clk);
      end
      when = op.raise_time + rise - 16.0 + 0.25 * step;
      if (when > $realtime) begin
        #(when - $realtime);
      end
      asserted   = $realtime;
      core_rst_n = 1'b0;
      #(4.0 * core_period);
      core_rst_n = 1'b1;
      wait_access(op);
      wait_core_ready();
      if (op.ack_time < asserted) begin
        acked_before++;
      end else if (op.in_grace) begin
        acked_during++;
      end else begin
        acked_after++;
      end

      // The port still works
      op = make_op(1'b0, ADDR_CLASS + 16'(index), 32'd0, CHECK_MODEL);
      reg_q.push_back(op);
      wait_access(op);
    end
    $display("reads acknowledged before the reset %0d, as it began %0d, after the sweep %0d", acked_before, acked_during, acked_after);
  endtask

  // --------------------------------------------------------------------
  // One-beat frames and random lengths
  // --------------------------------------------------------------------
  task automatic test_onebeat();
    setup_scenario(8);
    for (int l = 0; l < 2; l++) begin
      noise[l]       = 1'b1;
      gap_percent[l] = l == 0 ? 0 : 15;
      ready_mode[l]  = READY_MIXED;
      ready_percent[l] = 60;
    end
    start_traffic(0, 1500, PROFILE_SHORT, 25);
    start_traffic(1, 1500, PROFILE_SHORT, 25);
    quiesce();
    for (int l = 0; l < 2; l++) begin
      ready_mode[l] = READY_ALWAYS;
      gap_percent[l] = 0;
    end
    start_traffic(0, 400, PROFILE_RANGE, 10);
    start_traffic(1, 400, PROFILE_RANGE, 10);
    gen_min[0] = 1;
    gen_max[0] = 40;
    gen_min[1] = 1;
    gen_max[1] = 70;
    quiesce();
    check_counters(all_vfs);
  endtask

  // --------------------------------------------------------------------
  // Both resets together
  // --------------------------------------------------------------------
  task automatic test_reset_both();
    tb_op first;
    tb_op second;
    tb_op ops[$];
    setup_scenario(6);
    for (int round = 0; round < 3; round++) begin
      ready_mode[0] = READY_MIXED;
      ready_mode[1] = READY_RANDOM;
      ready_percent[1] = 50;
      start_traffic(0, 100000, PROFILE_WORKLOAD, 20);
      start_traffic(1, 100000, PROFILE_SHORT, 20);
      for (int i = 0; i < 6; i++) begin
        reg_q.push_back(make_op(1'b1, ADDR_CLASS + 16'(rnd_range(0, 15)), rnd(), CHECK_NONE));
      end
      wait_cycles(rnd_range(300, 1200));

      @(posedge core_clk);
      #(real'(rnd_range(10, 990)) * core_period / 1000.0);
      core_rst_n = 1'b0;
      mgmt_rst_n = 1'b0;
      reg_q.delete();
      first  = make_op(1'b1, ADDR_CLASS + 16'd3, 32'hC0DE_0000 | 32'(round), CHECK_NONE);
      second = make_op(1'b1, ADDR_STAGE2, 32'hBEAD_0000 | 32'(round), CHECK_NONE);
      if (round == 1) begin
        // Management side released first, core held
        #(MGMT_PERIOD * 4);
        reg_q.push_back(first);
        mgmt_rst_n = 1'b1;
        #(core_period * 20);
        reg_q.push_back(second);
        core_rst_n = 1'b1;
      end else begin
        #(core_period * 4);
        reg_q.push_back(first);
        core_rst_n = 1'b1;
        #(MGMT_PERIOD * 4 - core_period * 4);
        reg_q.push_back(second);
        mgmt_rst_n = 1'b1;
      end
      wait_core_ready();
      wait_access(first);
      wait_access(second);
      ops.delete();
      ops.push_back(make_op(1'b0, ADDR_CLASS + 16'd3, 32'd0, CHECK_MODEL));
      ops.push_back(make_op(1'b0, ADDR_STAGE2, 32'd0, CHECK_MODEL));
      ops.push_back(make_op(1'b0, ADDR_CLASS + 16'd4, 32'd0, CHECK_MODEL));
      run_ops(ops, 1'b1);
      quiesce();
      check_counters(all_vfs);
      restore_scenario();
      start_traffic(0, 60, PROFILE_WORKLOAD, 20);
      start_traffic(1, 60, PROFILE_SHORT, 20);
      quiesce();
      check_counters(all_vfs);
    end
    held_access_cut();
  endtask

  // Management reset in the cycles around the end of the sweep, cutting an
  // access that the management side held raised over a core reset. Four
  // release phases and three management edges place the cut before, at and
  // after the cycle in which the core takes the request.
  task automatic held_access_cut();
    tb_op        pending;
    tb_op        check_op;
    int          index;
    int          whole;
    int          absent;

    whole  = 0;
    absent = 0;
    for (int trial = 0; trial < 12; trial++) begin
      index     = trial;
      pending   = make_op(1'b1, ADDR_CLASS + 16'(index), rnd() | 32'h1, CHECK_NONE);
      reg_q.push_back(pending);
      while (!pending.started) begin
        @(posedge mgmt_clk);
      end
      core_rst_n = 1'b0;
      #(core_period * 4);
      @(posedge mgmt_clk);
      #(0.3 + real'(trial % 4) * core_period);
      core_rst_n = 1'b1;
      #(real'(ready_delay - 9 + 4 * (trial / 4)) * core_period);
      mgmt_reset_now(4, null);
      wait_core_ready();

      check_op = make_op(1'b0, ADDR_CLASS + 16'(index), 32'd0, CHECK_ALLOWED);
      check_op.allowed.push_back(pending.wdata);
      if (pending.dropped) begin
        check_op.allowed.push_back(32'd0);
      end
      reg_q.push_back(check_op);
      wait_access(check_op);
      if (pending.dropped) begin
        model.resolve_write(pending.records, check_op.rdata == pending.wdata, cycle);
      end
      if (check_op.rdata == pending.wdata) begin
        whole++;
      end else begin
        absent++;
      end
    end
    $display("held accesses cut as the sweep ends: %0d carried out whole, %0d dropped whole", whole, absent);
  endtask

  // --------------------------------------------------------------------
  // Frame and register edge cases
  // --------------------------------------------------------------------
  task automatic send_form(input tb_vf vf_entry, input int form, input logic [11:0] vid, input int length);
    send_q[vf_entry.lane].push_back(build_frame(vf_entry.lane, vf_entry.vf, vf_entry.sa[0], form, vid,
                                                vf_entry.ethertype[0], length));
  endtask

  function automatic logic [47:0] colliding_sa(input logic [7:0] gvf, input int index);
    logic [47:0] sa;
    sa      = random_sa();
    sa[7:0] = sa[47:40] ^ sa[39:32] ^ sa[31:24] ^ sa[23:16] ^ sa[15:8] ^ gvf ^ 8'(index);
    return sa;
  endfunction

  task automatic test_frames();
    tb_vf        vfs[$];
    tb_vf        early;
    tb_vf        edge_vf[2][4];
    tb_vf        collide;
    tb_op        ops[$];
    logic [47:0] sa;
    logic [11:0] vid;
    int          index;
    logic [15:0] read_addresses[$];
    int          forms[6];
    logic [15:0] ethertypes[17];

    // Register map
    ops.push_back(make_op(1'b0, ADDR_ID, 32'd0, CHECK_MODEL));
    ops.push_back(make_op(1'b0, ADDR_PARAMS, 32'd0, CHECK_MODEL));
    ops.push_back(make_op(1'b1, ADDR_ID, 32'hFFFF_FFFF, CHECK_NONE));
    ops.push_back(make_op(1'b1, ADDR_PARAMS, 32'hFFFF_FFFF, CHECK_NONE));
    ops.push_back(make_op(1'b1, ADDR_COUNTER_HI, 32'hFFFF_FFFF, CHECK_NONE));
    ops.push_back(make_op(1'b1, counter_address(0, 1, 5), 32'hFFFF_FFFF, CHECK_NONE));
    ops.push_back(make_op(1'b1, ADDR_STAGE1, 32'h1234_5678, CHECK_NONE));
    ops.push_back(make_op(1'b1, ADDR_STAGE2, 32'h9ABC_DEF0, CHECK_NONE));
    ops.push_back(make_op(1'b1, ADDR_STAGE3, 32'h0F1E_2D3C, CHECK_NONE));
    ops.push_back(make_op(1'b1, ADDR_CLASS + 16'd2, 32'hA5A5_5A5A, CHECK_NONE));
    ops.push_back(make_op(1'b1, 16'h0112, 32'h1111_2222, CHECK_NONE));
    ops.push_back(make_op(1'b1, 16'h0006, 32'h3333_4444, CHECK_NONE));
    run_ops(ops, 1'b1);
    ops.delete();
    read_addresses = '{ADDR_ID, ADDR_PARAMS, ADDR_STAGE1, ADDR_STAGE2, ADDR_STAGE3, ADDR_COUNTER_HI, 16'h0006,
                       16'h00FF, 16'h0102, 16'h0110, 16'h0112, 16'h0FFF, 16'h1105, 16'h2000, 16'h2300,
                       16'h3000, 16'h30FF, 16'h3100, 16'h4000, 16'h4105, 16'h43FF, 16'h4400, 16'h4800,
                       16'h5000, 16'h8000, 16'hFFFF};
    foreach (read_addresses[i]) begin
      ops.push_back(make_op(1'b0, read_addresses[i], 32'd0, CHECK_MODEL));
    end
    for (int w = 0; w < 16; w++) begin
      ops.push_back(make_op(1'b0, ADDR_MAC + 16'(256 * w), 32'd0, CHECK_MODEL));
    end
    run_ops(ops, 1'b0);

    // Class table still at reset: class 3 matches every EtherType
    early = plan_vf(0, MODE_TRANSPARENT);
    early.class_mask = 16'h0008;
    early.vid.delete();
    early.vid.push_back(12'd0);
    vfs.push_back(early);
    all_vfs.push_back(early);
    configure_vfs(vfs);
    vfs.delete();
    send_q[0].push_back(build_frame(0, early.vf, early.sa[0], BUILD_UNTAGGED, 12'd0, 16'h1234, 64));
    send_q[0].push_back(build_frame(0, early.vf, early.sa[0], BUILD_PRIORITY, 12'd0, 16'hFFFF, 64));
    lane_enable[0] = 1'b1;
    quiesce();
    write_classes();
    send_q[0].push_back(build_frame(0, early.vf, early.sa[0], BUILD_UNTAGGED, 12'd0, 16'h1234, 64));
    send_q[0].push_back(build_frame(0, early.vf, early.sa[0], BUILD_UNTAGGED, 12'd0, 16'h88F7, 64));
    quiesce();

    // One VF of every mode on both lanes, reserved bits set in half of the entries
    for (int l = 0; l < 2; l++) begin
      for (int m = 0; m < 4; m++) begin
        edge_vf[l][m] = plan_vf(l, 2'(m));
        edge_vf[l][m].vid.delete();
        edge_vf[l][m].vid.push_back(12'd0);
        edge_vf[l][m].vid.push_back(12'd4095);
        edge_vf[l][m].vid.push_back(12'(rnd_range(1, 4094)));
        all_vfs.push_back(edge_vf[l][m]);
        lane_vfs[l].push_back(edge_vf[l][m]);
        vfs.push_back(edge_vf[l][m]);
      end
    end
    ops.delete();
    foreach (vfs[i]) begin
      if (i % 2 == 1) begin
        ops.push_back(make_op(1'b1, ADDR_STAGE2, rnd(), CHECK_NONE));
        ops.push_back(make_op(1'b1, ADDR_STAGE3, rnd(), CHECK_NONE));
        ops.push_back(make_op(1'b1, ADDR_STAGE1, {14'(rnd()), vfs[i].mode, vfs[i].class_mask}, CHECK_NONE));
        ops.push_back(make_op(1'b1, ADDR_POLICY + 16'(vfs[i].gvf), {vfs[i].ctci, vfs[i].stci}, CHECK_NONE));
        foreach (vfs[i].sa[k]) begin
          add_mac_ops(ops, vfs[i].sa[k], vfs[i].gvf, 1'b1, 7'(rnd() | 1));
        end
        foreach (vfs[i].vid[v]) begin
          index = hash_vlan(vfs[i].vid[v], vfs[i].gvf);
          ops.push_back(make_op(1'b1, ADDR_VLAN + 16'(256 * claim_vlan_way(index) + index),
                                {11'(rnd() | 1), 1'b1, vfs[i].gvf, vfs[i].vid[v]}, CHECK_NONE));
        end
      end else begin
        add_vf_ops(ops, vfs[i]);
      end
    end
    ops.push_back(make_op(1'b1, ADDR_STAGE2, 32'd0, CHECK_NONE));
    ops.push_back(make_op(1'b1, ADDR_STAGE3, 32'd0, CHECK_NONE));
    run_ops(ops, 1'b1);

    // Unmapped ways, VFs and classes alias nothing
    ops.delete();
    sa    = random_sa();
    index = hash_mac(sa, edge_vf[0][0].gvf);
    ops.push_back(make_op(1'b1, ADDR_STAGE1, {7'd0, 1'b1, edge_vf[0][0].gvf, sa[47:32]}, CHECK_NONE));
    for (int w = model.mac_ways; w < 16; w++) begin
      ops.push_back(make_op(1'b1, ADDR_MAC + 16'(256 * w + index), sa[31:0], CHECK_NONE));
    end
    vid   = 12'(rnd_range(1, 4094));
    index = hash_vlan(vid, edge_vf[0][0].gvf);
    for (int w = VLAN_WAYS; w < 16; w++) begin
      ops.push_back(make_op(1'b1, ADDR_VLAN + 16'(256 * w + index), {11'd0, 1'b1, edge_vf[0][0].gvf, vid},
                            CHECK_NONE));
    end
    ops.push_back(make_op(1'b1, ADDR_STAGE1, {14'd0, MODE_STRIP, 16'h0000}, CHECK_NONE));
    for (int page = 1; page < 16; page++) begin
      ops.push_back(make_op(1'b1, ADDR_POLICY + 16'(256 * page) + 16'(edge_vf[0][0].gvf), 32'h0, CHECK_NONE));
    end
    ops.push_back(make_op(1'b1, 16'h0110, 32'h0000_0000, CHECK_NONE));
    ops.push_back(make_op(1'b1, 16'h01F3, 32'h0000_0000, CHECK_NONE));
    ops.push_back(make_op(1'b0, ADDR_CLASS, 32'd0, CHECK_MODEL));
    ops.push_back(make_op(1'b0, ADDR_CLASS + 16'd3, 32'd0, CHECK_MODEL));
    run_ops(ops, 1'b1);
    send_q[0].push_back(build_frame(0, edge_vf[0][0].vf, sa, BUILD_UNTAGGED, 12'd0, edge_vf[0][0].ethertype[0], 70));
    send_q[0].push_back(build_frame(0, edge_vf[0][0].vf, edge_vf[0][0].sa[0], BUILD_CTAG, vid,
                                    edge_vf[0][0].ethertype[0], 70));
    send_q[0].push_back(build_frame(0, edge_vf[0][0].vf, edge_vf[0][0].sa[0], BUILD_UNTAGGED, 12'd0,
                                    edge_vf[0][0].ethertype[0], 70));

    // Runts, tags and lengths around the beat edges
    forms = '{BUILD_UNTAGGED, BUILD_PRIORITY, BUILD_CTAG, BUILD_STAG, BUILD_DOUBLE, BUILD_TRIPLE};
    for (int l = 0; l < 2; l++) begin
      noise[l] = 1'b1;
      for (int m = 0; m < 4; m++) begin
        for (int length = 1; length <= 19; length++) begin
          send_form(edge_vf[l][m], BUILD_UNTAGGED, 12'd0, length);
          send_form(edge_vf[l][m], BUILD_PRIORITY, 12'd0, length);
          send_form(edge_vf[l][m], BUILD_STAG, 12'd5, length);
        end
        foreach (forms[f]) begin
          send_form(edge_vf[l][m], forms[f], edge_vf[l][m].vid[1], rnd_range(60, 100));
          send_form(edge_vf[l][m], forms[f], edge_vf[l][m].vid[2], rnd_range(60, 100));
          send_form(edge_vf[l][m], forms[f], 12'(rnd_range(1, 4094)), rnd_range(60, 100));
        end
        for (int k = 0; k < 3; k++) begin
          for (int b = 1; b <= 32; b++) begin
            if ((m == MODE_STRIP && b <= 9) || (m != MODE_STRIP && b >= 20) || b == 1 || b == 32) begin
              send_form(edge_vf[l][m], m == MODE_STRIP ? BUILD_PRIORITY : (m == 0 ? BUILD_CTAG : BUILD_UNTAGGED),
                        edge_vf[l][m].vid[1], 32 * k + b);
            end
          end
        end
      end
    end
    lane_enable[0] = 1'b1;
    lane_enable[1] = 1'b1;
    quiesce();

    // EtherTypes around the class masks
    ethertypes = '{16'h8846, 16'h8847, 16'h8848, 16'h8849, 16'h07FF, 16'h0800, 16'h0000, 16'h9FFF, 16'hA000,
                   16'h22FF, 16'h2300, 16'hA5AF, 16'hA5B0, 16'hF3F3, 16'h0304, 16'h8100, 16'h88A8};
    foreach (ethertypes[i]) begin
      for (int l = 0; l < 2; l++) begin
        send_q[l].push_back(build_frame(l, edge_vf[l][3].vf, edge_vf[l][3].sa[0], BUILD_UNTAGGED, 12'd0,
                                        ethertypes[i], 66));
        send_q[l].push_back(build_frame(l, edge_vf[l][0].vf, edge_vf[l][0].sa[0], BUILD_CTAG,
                                        edge_vf[l][0].vid[1], ethertypes[i], 66));
      end
    end
    quiesce();

    // Hash collisions filling every way of one index, from both lanes
    index = 0;
    for (int i = 0; i < 256; i++) begin
      if (mac_claimed[i] == '0 && vlan_claimed[i] == '0) begin
        index = i;
      end
    end
    collide = plan_vf(0, MODE_TRANSPARENT);
    collide.sa.delete();
    collide.vid.delete();
    for (int w = 0; w < model.mac_ways; w++) begin
      collide.sa.push_back(colliding_sa(collide.gvf, index));
    end
    for (int w = 0; w < VLAN_WAYS; w++) begin
      logic [11:0] colliding;
      colliding      = 12'(w + 1) << 8;
      colliding[7:0] = 8'(index) ^ collide.gvf ^ {4'd0, colliding[11:8]};
      collide.vid.push_back(colliding);
    end
    vfs.delete();
    vfs.push_back(collide);
    all_vfs.push_back(collide);
    configure_vfs(vfs);
    foreach (collide.sa[k]) begin
      send_q[0].push_back(build_frame(0, collide.vf, collide.sa[k], BUILD_CTAG, collide.vid[k % VLAN_WAYS],
                                      collide.ethertype[0], 64));
    end
    foreach (collide.vid[v]) begin
      send_q[0].push_back(build_frame(0, collide.vf, collide.sa[0], BUILD_CTAG, collide.vid[v],
                                      collide.ethertype[0], 64));
    end
    vid      = 12'h600;
    vid[7:0] = 8'(index) ^ collide.gvf ^ 8'h06;
    send_q[0].push_back(build_frame(0, collide.vf, collide.sa[1], BUILD_CTAG, vid, collide.ethertype[0], 64));
    send_q[0].push_back(build_frame(0, collide.vf, colliding_sa(collide.gvf, index), BUILD_CTAG, collide.vid[0],
                                    collide.ethertype[0], 64));
    send_q[1].push_back(build_frame(1, edge_vf[1][0].vf, colliding_sa(edge_vf[1][0].gvf, index), BUILD_UNTAGGED,
                                    12'd0, edge_vf[1][0].ethertype[0], 64));
    quiesce();

    // Full tables: every way of every index holds an entry
    ops.delete();
    ops.push_back(make_op(1'b1, ADDR_STAGE1, {7'd0, 1'b1, collide.gvf, 16'hFACE}, CHECK_NONE));
    for (int i = 0; i < 256; i++) begin
      for (int w = 0; w < model.mac_ways; w++) begin
        if (!mac_claimed[i][w]) begin
          mac_claimed[i][w] = 1'b1;
          sa = {16'hFACE, 8'(w), 8'(i), 8'h00, 8'h00};
          sa[7:0] = sa[47:40] ^ sa[39:32] ^ sa[31:24] ^ sa[23:16] ^ sa[15:8] ^ collide.gvf ^ 8'(i);
          ops.push_back(make_op(1'b1, ADDR_MAC + 16'(256 * w + i), sa[31:0], CHECK_NONE));
        end
      end
      for (int w = 0; w < VLAN_WAYS; w++) begin
        if (!vlan_claimed[i][w]) begin
          vlan_claimed[i][w] = 1'b1;
          ops.push_back(make_op(1'b1, ADDR_VLAN + 16'(256 * w + i), {11'd0, 1'b1, 8'(i ^ 8'h5A), 12'(i + 1)},
                                CHECK_NONE));
        end
      end
    end
    run_ops(ops, 1'b1);
    for (int n = 0; n < 12; n++) begin
      index = rnd_range(0, 255);
      sa = {16'hFACE, 8'(model.mac_ways - 1), 8'(index), 8'h00, 8'h00};
      sa[7:0] = sa[47:40] ^ sa[39:32] ^ sa[31:24] ^ sa[23:16] ^ sa[15:8] ^ collide.gvf ^ 8'(index);
      send_q[0].push_back(build_frame(0, collide.vf, sa, BUILD_CTAG, collide.vid[n % VLAN_WAYS],
                                      collide.ethertype[0], 64));
    end
    for (int l = 0; l < 2; l++) begin
      for (int m = 0; m < 4; m++) begin
        for (int i = 0; i < 3; i++) begin
          send_q[l].push_back(make_frame(edge_vf[l][m], rnd_range(40, 300), 1'b1));
        end
      end
    end
    quiesce();
    check_counters(all_vfs);
    counter_wrap();
  endtask

  // Counters preset just below 2^32 and 2^64 through the SRAM models, then
  // frames carry them into the upper word and round the wrap. Same-VF frames
  // go back to back, so the carry also passes the forwarding path.
  task automatic counter_wrap();
    logic [1:0]      modes[4] = '{MODE_INSERT_ONE, MODE_TRANSPARENT, MODE_INSERT_TWO, MODE_STRIP};
    tb_vf            vfs[$];
    tb_vf            vf_entry;
    tb_op            ops[$];
    longint unsigned start[4][4];
    longint unsigned count;
    int              below;
    int              index;
    int              nonzero_high;

    // One SA and one VID a VF, each VF in a way of its own, because the
    // tables may already be full
    write_classes();
    for (int i = 0; i < 4; i++) begin
      vf_entry = plan_vf(i / 2, modes[i]);
      vf_entry.sa  = vf_entry.sa[0:0];
      vf_entry.vid = vf_entry.vid[0:0];
      add_policy_ops(ops, vf_entry);
      index = hash_mac(vf_entry.sa[0], vf_entry.gvf);
      mac_claimed[index][i] = 1'b1;
      ops.push_back(make_op(1'b1, ADDR_STAGE1, {7'd0, 1'b1, vf_entry.gvf, vf_entry.sa[0][47:32]}, CHECK_NONE));
      ops.push_back(make_op(1'b1, ADDR_MAC + 16'(256 * i + index), vf_entry.sa[0][31:0], CHECK_NONE));
      index = hash_vlan(vf_entry.vid[0], vf_entry.gvf);
      vlan_claimed[index][i] = 1'b1;
      ops.push_back(make_op(1'b1, ADDR_VLAN + 16'(256 * i + index), {11'd0, 1'b1, vf_entry.gvf, vf_entry.vid[0]},
                            CHECK_NONE));
      vfs.push_back(vf_entry);
      all_vfs.push_back(vf_entry);
    end
    run_ops(ops, 1'b1);

    // Banks alternate between the two boundaries
    foreach (vfs[i]) begin
      for (int k = 0; k < 4; k++) begin
        below       = k == BANK_BYTES ? rnd_range(1, 200) : rnd_range(1, 3);
        start[i][k] = (i + k) % 2 == 0 ? (64'd1 << 32) - longint'(below) : 64'd0 - longint'(below);
        preset_counter(vfs[i].lane, k, vfs[i].vf, start[i][k]);
      end
    end
    check_counters_whole(vfs, nonzero_high);
    if (txas_sram_pkg::pending_presets() != 0) begin
      fail($sformatf("%0d counter presets never reached their SRAM", txas_sram_pkg::pending_presets()));
    end
    if (nonzero_high == 0) begin
      fail("no COUNTER_HI read returned the upper word of a preset");
    end

    // Four passes, three spoof drops and three tag drops a VF
    foreach (vfs[i]) begin
      for (int n = 0; n < 4; n++) begin
        send_q[vfs[i].lane].push_back(make_frame(vfs[i], rnd_range(64, 130), 1'b1));
      end
      for (int n = 0; n < 3; n++) begin
        send_q[vfs[i].lane].push_back(build_frame(vfs[i].lane, vfs[i].vf, random_sa(), BUILD_UNTAGGED, 12'd0,
                                                  vfs[i].ethertype[0], rnd_range(64, 130)));
      end
      for (int n = 0; n < 3; n++) begin
        send_q[vfs[i].lane].push_back(build_frame(vfs[i].lane, vfs[i].vf, vfs[i].sa[0], BUILD_STAG, 12'd5,
                                                  vfs[i].ethertype[0], rnd_range(64, 130)));
      end
    end
    lane_enable[0] = 1'b1;
    lane_enable[1] = 1'b1;
    quiesce();
    check_counters_whole(vfs, nonzero_high);

    // Every preset count must have crossed its boundary
    foreach (vfs[i]) begin
      string line;
      line = $sformatf("lane %0d VF %3d:", vfs[i].lane, vfs[i].vf);
      for (int k = 0; k < 4; k++) begin
        count = model.count_min[vfs[i].lane][k][vfs[i].vf];
        line  = {line, $sformatf(" %h to %h", start[i][k], count)};
        if (start[i][k] < (64'd1 << 32) ? count < (64'd1 << 32) : count >= start[i][k]) begin
          fail($sformatf("lane %0d VF %0d bank %0d went from %h only to %h, short of its boundary", vfs[i].lane,
                         vfs[i].vf, k, start[i][k], count));
        end
      end
      $display("%s", line);
    end
    $display("counters carried and wrapped: %0d of 16 upper words read non-zero", nonzero_high);
  endtask

  // --------------------------------------------------------------------
  // Table writes racing frames of the same VF
  // --------------------------------------------------------------------
  task automatic test_race();
    tb_vf        racer[2];
    tb_vf        vfs[$];
    tb_op        ops[$];
    logic [1:0]  mode;
    int          index;
    int          way;
    logic [47:0] sa;

    write_classes();
    for (int l = 0; l < 2; l++) begin
      racer[l] = plan_vf(l, l == 0 ? MODE_INSERT_ONE : MODE_TRANSPARENT);
      racer[l].class_mask = 16'h0003;
      racer[l].ethertype.delete();
      racer[l].ethertype.push_back(16'h0800);
      racer[l].ethertype.push_back(16'h86DD);
      racer[l].vid.delete();
      racer[l].vid.push_back(12'd0);
      racer[l].vid.push_back(12'd77);
      lane_vfs[l].push_back(racer[l]);
      all_vfs.push_back(racer[l]);
      vfs.push_back(racer[l]);
    end

    // Both lanes look up one MAC index
    sa = colliding_sa(racer[1].gvf, hash_mac(racer[0].sa[0], racer[0].gvf));
    racer[1].sa[0] = sa;
    configure_vfs(vfs);

    for (int l = 0; l < 2; l++) begin
      start_traffic(l, 1000000, PROFILE_RANGE, 0);
      gen_min[l] = 60;
      gen_max[l] = 140;
    end
    for (int round = 0; round < 24; round++) begin
      wait_cycles(rnd_range(5, 60));
      ops.delete();
      case (round % 4)
        0, 2: begin
          mode          = 2'(rnd_range(0, 3));
          racer[0].mode = mode;
          racer[0].ctci = random_tci(12'(rnd_range(1, 4095)));
          racer[0].stci = random_tci(12'(rnd()));
          ops.push_back(make_op(1'b1, ADDR_STAGE1, {14'd0, mode, racer[0].class_mask}, CHECK_NONE));
          ops.push_back(make_op(1'b1, ADDR_POLICY + 16'(racer[0].gvf), {racer[0].ctci, racer[0].stci}, CHECK_NONE));
          mode          = chance(50) ? MODE_STRIP : MODE_TRANSPARENT;
          racer[1].mode = mode;
          ops.push_back(make_op(1'b1, ADDR_STAGE1, {14'd0, mode, racer[1].class_mask}, CHECK_NONE));
          ops.push_back(make_op(1'b1, ADDR_POLICY + 16'(racer[1].gvf), {racer[1].ctci, racer[1].stci}, CHECK_NONE));
        end
        1: begin
          // Valid bit of a MAC entry in use
          index = hash_mac(racer[0].sa[0], racer[0].gvf);
          way   = 0;
          for (int w = 0; w < model.mac_ways; w++) begin
            if (model.mac[w][index][47:0] == racer[0].sa[0] && model.mac[w][index][55:48] == racer[0].gvf) begin
              way = w;
            end
          end
          ops.push_back(make_op(1'b1, ADDR_STAGE1, {7'd0, !model.mac[way][index][56], racer[0].gvf,
                                                    racer[0].sa[0][47:32]}, CHECK_NONE));
          ops.push_back(make_op(1'b1, ADDR_MAC + 16'(256 * way + index), racer[0].sa[0][31:0], CHECK_NONE));
        end
        default: begin
          // A class in use moves, and a VLAN entry in use flips
          ops.push_back(make_op(1'b1, ADDR_CLASS + 16'd1, {16'hFFFF, chance(50) ? 16'h86DD : 16'h0806}, CHECK_NONE));
          index = hash_vlan(12'd77, racer[1].gvf);
          way   = 0;
          for (int w = 0; w < VLAN_WAYS; w++) begin
            if (model.vlan[w][index][11:0] == 12'd77 && model.vlan[w][index][19:12] == racer[1].gvf) begin
              way = w;
            end
          end
          ops.push_back(make_op(1'b1, ADDR_VLAN + 16'(256 * way + index),
                                {11'd0, !model.vlan[way][index][20], racer[1].gvf, 12'd77}, CHECK_NONE));
        end
      endcase
      run_ops(ops, round % 3 != 0);
    end
    gen_remaining[0] = 0;
    gen_remaining[1] = 0;
    quiesce();
    check_counters(all_vfs);
  endtask

  // --------------------------------------------------------------------
  // MAC stall while a reserved beat is due
  // --------------------------------------------------------------------
  task automatic test_stall_reserve();
    tb_vf vfs[$];
    tb_vf insert_one;
    tb_vf insert_two;
    tb_vf strip;
    write_classes();
    insert_one = plan_vf(0, MODE_INSERT_ONE);
    insert_two = plan_vf(1, MODE_INSERT_TWO);
    strip      = plan_vf(1, MODE_STRIP);
    vfs = '{insert_one, insert_two, strip};
    foreach (vfs[i]) begin
      all_vfs.push_back(vfs[i]);
    end
    configure_vfs(vfs);
    for (int l = 0; l < 2; l++) begin
      ready_mode[l]  = READY_PERIODIC;
      ready_count[l] = 0;
      ready_high[l]  = l;
      ready_low[l]   = 0;
      ready_state[l] = 1'b0;
    end
    lane_vfs[0].push_back(insert_one);
    lane_vfs[1].push_back(insert_two);
    start_traffic(0, 900, PROFILE_FIXED, 0);
    start_traffic(1, 600, PROFILE_FIXED, 0);
    gen_length[0] = 64;
    gen_length[1] = 64;
    wait_sent(200000);
    lane_vfs[1].delete();
    lane_vfs[1].push_back(strip);
    start_traffic(1, 400, PROFILE_FIXED, 0);
    gen_length[1] = 69;
    start_traffic(0, 400, PROFILE_FIXED, 0);
    gen_length[0] = 61;
    quiesce();
    check_counters(all_vfs);
  endtask

  // --------------------------------------------------------------------
  // SRAMs at rest
  // --------------------------------------------------------------------
  // With no frame in flight and no register access pending, no SRAM may
  // be enabled or clocked.
  task automatic sram_rest();
    longint edges_before[$];
    longint enabled;
    int     expected;

    expected = model.mac_ways + VLAN_WAYS + 1 + 8;
    if (txas_sram_pkg::paths.size() != expected) begin
      fail($sformatf("%0d SRAM models enrolled, %0d expected", txas_sram_pkg::paths.size(), expected));
    end
    quiesce();
    while (reg_q.size() > 0 || reg_current != null) begin
      @(posedge mgmt_clk);
    end
    wait_cycles(REST_SETTLE);
    edges_before = txas_sram_pkg::edges;
    repeat (REST_CYCLES) begin
      @(posedge core_clk);
      foreach (txas_sram_pkg::enables[i]) begin
        if (txas_sram_pkg::enables[i] !== 1'b0) begin
          fail($sformatf("%s has ce_in %b in an idle cycle", txas_sram_pkg::paths[i], txas_sram_pkg::enables[i]));
        end
      end
    end
    foreach (edges_before[i]) begin
      if (txas_sram_pkg::edges[i] != edges_before[i]) begin
        fail($sformatf("%s got %0d clock edges in %0d idle cycles", txas_sram_pkg::paths[i],
                       txas_sram_pkg::edges[i] - edges_before[i], REST_CYCLES));
      end
    end
    enabled = 0;
    foreach (txas_sram_pkg::enabled_edges[i]) begin
      enabled += txas_sram_pkg::enabled_edges[i];
    end
    $display("SRAM clock edges: %0d enabled, %0d with ce_in low, none in %0d idle cycles", enabled,
             txas_sram_pkg::total_idle_edges(), REST_CYCLES);
  endtask

  // ====================================================================
  // Main
  // ====================================================================

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: run %s did not finish within %0.0f ns", test_name, WATCHDOG_NS));
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hD1B5_4A32_D192_ED03);
    void'(rnd());
    for (int l = 0; l < 2; l++) begin
      current[l]       = null;
      beat_index[l]    = 0;
      lane_enable[l]   = 1'b0;
      gap_percent[l]   = 0;
      noise[l]         = 1'b0;
      gen_remaining[l] = 0;
      gen_profile[l]   = PROFILE_WORKLOAD;
      gen_length[l]    = 64;
      gen_min[l]       = 64;
      gen_max[l]       = 1518;
      gen_bad[l]       = 0;
      ready_mode[l]    = READY_ALWAYS;
      ready_percent[l] = 100;
      ready_count[l]   = 0;
      ready_state[l]   = 1'b1;
      ready_high[l]    = 0;
      ready_low[l]     = 0;
      holding[l]       = 1'b0;
      present_cycle[l] = 0;
      out_present[l]   = 0;
      out_tuser[l]     = '0;
      window[l]        = 1'b0;
      passed_frames[l] = 0;
      dropped_frames[l] = 0;
      open_frames[l]   = 0;
      open_new[l]      = 0;
      for (int v = 0; v < 128; v++) begin
        vf_used[l][v] = 0;
      end
    end
    for (int i = 0; i < 256; i++) begin
      mac_claimed[i]  = '0;
      vlan_claimed[i] = '0;
    end
    reg_current = null;
    plan_classes();
    model = new(MAX_MAC_WAYS);
    $display("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period);

    power_on();
    read_params();

    case (test_name)
      "workload":      test_workload();
      "backpressure":  test_backpressure();
      "latency":       test_latency();
      "regtraffic":    test_regtraffic();
      "reset_core":    test_reset_core();
      "reset_mgmt":    test_reset_mgmt();
      "reset_ack":     test_reset_ack();
      "onebeat":       test_onebeat();
      "reset_both":    test_reset_both();
      "frames":        test_frames();
      "race":          test_race();
      "stall_reserve": test_stall_reserve();
      "counter_wrap":  counter_wrap();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    sram_rest();

    $display("%0d cycles, %0d register accesses, frames passed %0d/%0d, dropped %0d/%0d", cycle, op_count,
             passed_frames[0], passed_frames[1], dropped_frames[0], dropped_frames[1]);
    $display("frames with more than one allowed outcome %0d/%0d, passed under a newer entry %0d/%0d",
             open_frames[0], open_frames[1], open_new[0], open_new[1]);
    $display("acknowledges in the first cycles of a core reset: %0d, the latest %0.3f ns after it began", grace_acks,
             grace_latest);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
