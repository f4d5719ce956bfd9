--- a/tb/balloch_txas_tb.sv
+++ b/tb/balloch_txas_tb.sv
@@ -4250,6 +4250,372 @@
   endtask
 
   // --------------------------------------------------------------------
+  // Register bubbles under full one-beat traffic
+  // --------------------------------------------------------------------
+  // Both lanes take one-beat frames back to back, so every lookup slot and
+  // every counter read slot is used, and a table write or counter read
+  // waits for its bubble. The lane that the bubble goes to then gets a
+  // two-beat frame and a one-beat frame, or a run of two-beat frames, a
+  // swept number of core cycles after the mgmt_clk edge that first samples
+  // reg_req, and at both phases of the lookup slots against that edge.
+  // Every frame must still leave within the latency limit.
+  localparam int BUBBLE_OFFSETS = 36;
+  localparam int BUBBLE_FIRST   = 4;
+  localparam int BUBBLE_REACHED = 32;
+  localparam int BUBBLE_TRAIN   = 8;
+  localparam int BUBBLE_SETTLE  = 1;
+  localparam int BUBBLE_WAIT    = 28;
+
+  // Access kinds
+  localparam int BUBBLE_NONE     = -1;
+  localparam int BUBBLE_TABLE    = 0;
+  localparam int BUBBLE_COUNTER0 = 1;
+  localparam int BUBBLE_COUNTER1 = 2;
+
+  // Patterns on the bubble's lane
+  localparam int PATTERN_PAIR  = 0;
+  localparam int PATTERN_TRAIN = 1;
+
+  bit      bubble_feed      = 1'b0;
+  int      bubble_point     = 0;
+  int      bubble_phase     = -1;
+  string   bubble_name      = "";
+  real     bubble_core_edge = 0.0;
+  real     bubble_period    = 1.0;
+  tb_vf    bubble_modes    [2][4];
+  tb_vf    bubble_vfs      [2];
+  tb_vf    bubble_idle     [2][$];
+  tb_frame bubble_plan     [2][$];
+  longint  bubble_plan_at  [2];
+  int      bubble_hold     [2];
+  longint  bubble_push     [2];
+  tb_frame bubble_sent     [2][$];
+  int      bubble_point_of [int];
+  int      bubble_kind_of  [$];
+  int      bubble_offset_of[$];
+  bit      bubble_reached  [3][int];
+  int      bubble_frames   [3];
+  int      bubble_max      [3];
+  longint  bubble_ack_min  [3];
+  longint  bubble_ack_max  [3];
+  longint  bubble_ack_idle [3];
+  int      bubble_mac_index;
+  int      bubble_mac_way;
+
+  function automatic string bubble_kind_text(input int kind);
+    case (kind)
+      BUBBLE_TABLE:    return "MAC table write";
+      BUBBLE_COUNTER0: return "lane 0 counter read";
+      BUBBLE_COUNTER1: return "lane 1 counter read";
+      default:         return "no access";
+    endcase
+  endfunction
+
+  function automatic string bubble_context(input int point);
+    if (bubble_kind_of[point] == BUBBLE_NONE) begin
+      return $sformatf("%s round, no access pending", bubble_name);
+    end
+    return $sformatf("%s round, %s with reg_req first sampled %0d core cycles before the two-beat frame, lookup phase %0d",
+                     bubble_name, bubble_kind_text(bubble_kind_of[point]), bubble_offset_of[point], bubble_phase);
+  endfunction
+
+  function automatic int bubble_short(input int lane);
+    return rnd_range(bubble_vfs[lane].mode == MODE_STRIP ? 18 : 14, 32);
+  endfunction
+
+  // A two-beat frame, whose last beat reserves a cycle in the insert modes
+  function automatic int bubble_long(input int lane);
+    case (bubble_vfs[lane].mode)
+      MODE_INSERT_ONE: return rnd_range(61, 64);
+      MODE_INSERT_TWO: return rnd_range(57, 64);
+      default:         return rnd_range(33, 64);
+    endcase
+  endfunction
+
+  function automatic tb_frame bubble_frame(input int lane, input int length);
+    tb_vf vf_entry;
+    int   form;
+    vf_entry = bubble_vfs[lane];
+    form     = BUILD_UNTAGGED;
+    if (vf_entry.mode == MODE_STRIP || (vf_entry.mode == MODE_TRANSPARENT && length >= 18 && chance(50))) begin
+      form = BUILD_PRIORITY;
+    end
+    return build_frame(lane, vf_entry.vf, vf_entry.sa[0], form, 12'd0, vf_entry.ethertype[0], length);
+  endfunction
+
+  // Feeder
+  // A frame pushed here while the lane is busy is taken three cycles later,
+  // because one-beat frames are taken every second cycle, and one pushed to
+  // an idle lane at the next edge. Holding back three pushes moves the
+  // lane's frames by one cycle. The lane idles ahead of a planned frame only
+  // where it came out of step with the raise, as after a bubble.
+  function automatic void bubble_feed_lane(input int lane);
+    tb_frame frame;
+    if (send_q[lane].size() > 0 || !core_ready) begin
+      return;
+    end
+    if (bubble_hold[lane] > 0) begin
+      bubble_hold[lane]--;
+      return;
+    end
+    if (bubble_plan[lane].size() > 0 && cycle >= bubble_plan_at[lane]) begin
+      frame = bubble_plan[lane].pop_front();
+    end else if (bubble_plan[lane].size() > 0 && cycle > bubble_plan_at[lane] - 4) begin
+      return;
+    end else begin
+      frame = bubble_frame(lane, bubble_short(lane));
+    end
+    bubble_point_of[frame.id] = bubble_point;
+    bubble_push[lane]         = cycle;
+    bubble_sent[lane].push_back(frame);
+    send_q[lane].push_back(frame);
+  endfunction
+
+  always @(posedge core_clk) begin
+    bubble_period    = $realtime - bubble_core_edge;
+    bubble_core_edge = $realtime;
+  end
+
+  always @(negedge core_clk) begin
+    if (bubble_feed) begin
+      for (int l = 0; l < 2; l++) begin
+        bubble_feed_lane(l);
+      end
+    end
+  end
+
+  // Latency of every frame that has left
+  function automatic void bubble_check(input bit all);
+    tb_frame frame;
+    int      point;
+    int      kind;
+    for (int l = 0; l < 2; l++) begin
+      while (bubble_sent[l].size() > 0 && (all || bubble_sent[l][0].settled)) begin
+        frame = bubble_sent[l].pop_front();
+        point = bubble_point_of[frame.id];
+        kind  = bubble_kind_of[point];
+        bubble_point_of.delete(frame.id);
+        if (!frame.settled || frame.verdict != VERDICT_PASS) begin
+          fail($sformatf("lane %0d frame %0d (%0d bytes) dropped: %s", l, frame.id, frame.data.size(),
+                         bubble_context(point)));
+          return;
+        end
+        if (frame.latency > LATENCY_LIMIT) begin
+          fail($sformatf("lane %0d frame %0d (%0d bytes) latency %0d cycles exceeds %0d: %s", l, frame.id,
+                         frame.data.size(), frame.latency, LATENCY_LIMIT, bubble_context(point)));
+          return;
+        end
+        if (kind != BUBBLE_NONE) begin
+          bubble_frames[kind]++;
+          if (frame.latency > bubble_max[kind]) begin
+            bubble_max[kind] = frame.latency;
+          end
+        end
+      end
+    end
+  endfunction
+
+  // Core edges up to a later time, at the period as simulated
+  function automatic longint bubble_cycle_at(input real at);
+    return cycle + longint'($floor((at - bubble_core_edge) / bubble_period));
+  endfunction
+
+  // The access of a kind, a counter read of a VF without traffic
+  function automatic tb_op bubble_op(input int kind);
+    int   lane;
+    tb_vf idle;
+    lane = kind == BUBBLE_COUNTER1 ? 1 : 0;
+    idle = bubble_idle[lane][rnd_range(0, bubble_idle[lane].size() - 1)];
+    if (kind == BUBBLE_TABLE) begin
+      return make_op(1'b1, ADDR_MAC + 16'(256 * bubble_mac_way + bubble_mac_index), rnd(), CHECK_NONE);
+    end
+    return make_op(1'b0, counter_address(lane, rnd_range(BANK_FRAMES, BANK_BYTES), idle.vf), 32'd0, CHECK_MODEL);
+  endfunction
+
+  // Lookup phase at the core edge after a mgmt_clk edge
+  function automatic int bubble_phase_at(input real at);
+    return int'((bubble_cycle_at(at) - release_cycle) % 2);
+  endfunction
+
+  task automatic bubble_access(input int kind, input int offset, input int pattern, input int phase);
+    int      lane;
+    int      tries;
+    longint  sampled;
+    longint  ack;
+    tb_op    op;
+    tb_frame first;
+
+    lane = kind == BUBBLE_COUNTER1 ? 1 : 0;
+    op   = bubble_op(kind);
+    repeat (BUBBLE_SETTLE) @(posedge mgmt_clk);
+
+    // Raise at the lookup phase, the lane in step two mgmt_clk cycles ahead
+    tries = 0;
+    do begin
+      @(negedge mgmt_clk);
+      if (++tries > 4) begin
+        fail($sformatf("no mgmt_clk edge meets lookup phase %0d", phase));
+      end
+    end while (bubble_phase_at($realtime + 3.5 * MGMT_PERIOD) != phase);
+    bubble_point++;
+    bubble_kind_of.push_back(kind);
+    bubble_offset_of.push_back(offset);
+    sampled = bubble_cycle_at($realtime + 3.5 * MGMT_PERIOD);
+    if (((sampled + longint'(offset) - 3 - bubble_push[lane]) % 2) != 0) begin
+      bubble_hold[lane] = 3;
+    end
+    repeat (2) @(negedge mgmt_clk);
+    reg_q.push_back(op);
+    @(posedge mgmt_clk);
+    #0.001;
+    if (!op.started) begin
+      fail($sformatf("%s not raised at the planned mgmt_clk edge", bubble_kind_text(kind)));
+    end
+
+    // Two-beat frame at the offset
+    bubble_plan_at[lane] = sampled + longint'(offset) - 1;
+    first = bubble_frame(lane, bubble_long(lane));
+    bubble_plan[lane].push_back(first);
+    if (pattern == PATTERN_PAIR) begin
+      bubble_plan[lane].push_back(bubble_frame(lane, bubble_short(lane)));
+    end else begin
+      repeat (BUBBLE_TRAIN - 1) begin
+        bubble_plan[lane].push_back(bubble_frame(lane, bubble_long(lane)));
+      end
+    end
+    wait_access(op);
+    while (bubble_plan[lane].size() > 0 || first.first_cycle == 0) begin
+      @(posedge core_clk);
+    end
+
+    bubble_offset_of[bubble_point] = int'(first.first_cycle - sampled);
+    bubble_reached[kind][bubble_offset_of[bubble_point]] = 1'b1;
+    ack = op.ack_cycle - op.raise_cycle;
+    if (ack < bubble_ack_min[kind]) begin
+      bubble_ack_min[kind] = ack;
+    end
+    if (ack > bubble_ack_max[kind]) begin
+      bubble_ack_max[kind] = ack;
+    end
+    bubble_check(1'b0);
+  endtask
+
+  task automatic bubble_round(input logic [1:0] mode0, input logic [1:0] mode1, input int pattern,
+                              input int kinds, input string name);
+    logic [1:0] modes[2];
+    tb_op       op;
+    string      label;
+    modes       = '{mode0, mode1};
+    bubble_name = name;
+    label       = $sformatf("%s, lookup phase %0d", name, bubble_phase);
+    for (int l = 0; l < 2; l++) begin
+      bubble_vfs[l] = bubble_modes[l][modes[l]];
+      bubble_idle[l].delete();
+      for (int m = 0; m < 4; m++) begin
+        if (m != int'(modes[l])) begin
+          bubble_idle[l].push_back(bubble_modes[l][m]);
+        end
+      end
+    end
+    for (int k = 0; k < 3; k++) begin
+      bubble_reached[k].delete();
+      bubble_frames[k]  = 0;
+      bubble_max[k]     = 0;
+      bubble_ack_min[k] = 1000000;
+      bubble_ack_max[k] = 0;
+    end
+    for (int k = 0; k < kinds; k++) begin
+      op = bubble_op(k);
+      reg_q.push_back(op);
+      wait_access(op);
+      bubble_ack_idle[k] = op.ack_cycle - op.raise_cycle;
+    end
+    bubble_feed = 1'b1;
+    wait_cycles(40);
+    for (int k = 0; k < kinds; k++) begin
+      for (int i = 0; i < BUBBLE_OFFSETS; i++) begin
+        bubble_access(k, BUBBLE_FIRST + i, pattern, bubble_phase);
+      end
+    end
+    bubble_feed = 1'b0;
+    quiesce();
+    bubble_check(1'b1);
+
+    // An access that waits 32 cycles for its bubble is acknowledged about
+    // as much later than on idle lanes
+    for (int k = 0; k < kinds; k++) begin
+      $display("bubble %s, %s: %0d offsets, acknowledged %0d to %0d cycles after the raise (%0d idle), %0d frames, latency at most %0d",
+               label, bubble_kind_text(k), bubble_reached[k].size(), bubble_ack_min[k], bubble_ack_max[k],
+               bubble_ack_idle[k], bubble_frames[k], bubble_max[k]);
+      if (bubble_reached[k].size() < BUBBLE_REACHED) begin
+        fail($sformatf("bubble %s, %s: the two-beat frame met only %0d offsets, %0d needed", label,
+                       bubble_kind_text(k), bubble_reached[k].size(), BUBBLE_REACHED));
+      end
+      if (bubble_ack_max[k] - bubble_ack_idle[k] < longint'(BUBBLE_WAIT)) begin
+        fail($sformatf("bubble %s, %s: no access waited for its bubble", label, bubble_kind_text(k)));
+      end
+    end
+  endtask
+
+  task automatic bubble_configure(input tb_vf vfs[$]);
+    logic [47:0] sa;
+    write_classes();
+    configure_vfs(vfs);
+    free_mac_slot(-1, bubble_mac_index, bubble_mac_way);
+    sa = random_sa();
+    reg_write(ADDR_STAGE1, {7'd0, 1'b0, 8'(rnd()), sa[47:32]});
+  endtask
+
+  task automatic bubble_latency();
+    tb_vf   vfs[$];
+    real    ratio;
+    longint last;
+
+    // VFs of every mode, and an invalid MAC entry for the table writes
+    for (int l = 0; l < 2; l++) begin
+      ready_mode[l]  = READY_ALWAYS;
+      gap_percent[l] = 0;
+      noise[l]       = 1'b0;
+      lane_enable[l] = 1'b1;
+      for (int m = 0; m < 4; m++) begin
+        bubble_modes[l][m] = plan_vf(l, 2'(m));
+        if (!has_vid(bubble_modes[l][m], 12'd0)) begin
+          bubble_modes[l][m].vid.push_back(12'd0);
+        end
+        vfs.push_back(bubble_modes[l][m]);
+      end
+    end
+    bubble_configure(vfs);
+    bubble_kind_of.push_back(BUBBLE_NONE);
+    bubble_offset_of.push_back(0);
+
+    // At a core period that divides the mgmt_clk period every edge meets
+    // the lookup slots at one phase, so the second sweep follows a core
+    // reset released an odd number of cycles after the last one.
+    @(negedge mgmt_clk);
+    bubble_phase = bubble_phase_at($realtime + 3.5 * MGMT_PERIOD);
+    for (int sweep = 0; sweep < 2; sweep++) begin
+      if (sweep == 1) begin
+        bubble_phase = 1 - bubble_phase;
+        ratio        = MGMT_PERIOD / core_period;
+        if (ratio - $floor(ratio) < 0.001 || $ceil(ratio) - ratio < 0.001) begin
+          last = release_cycle;
+          @(negedge core_clk);
+          pulse_core_reset(0.5 * core_period, ((cycle + 5 - last) % 2) != 0 ? 4 : 5);
+          wait_core_ready();
+          bubble_configure(vfs);
+        end
+      end
+      bubble_round(MODE_TRANSPARENT, MODE_TRANSPARENT, PATTERN_PAIR, 3, "transparent pair");
+      bubble_round(MODE_STRIP, MODE_STRIP, PATTERN_PAIR, 3, "strip pair");
+      bubble_round(MODE_INSERT_ONE, MODE_INSERT_TWO, PATTERN_PAIR, 3, "insert pair");
+      bubble_round(MODE_TRANSPARENT, MODE_TRANSPARENT, PATTERN_TRAIN, 2, "transparent train");
+      bubble_round(MODE_STRIP, MODE_STRIP, PATTERN_TRAIN, 2, "strip train");
+    end
+    check_counters(vfs);
+  endtask
+
+  // --------------------------------------------------------------------
   // SRAMs at rest
   // --------------------------------------------------------------------
   // With no frame in flight and no register access pending, no SRAM may
@@ -4371,6 +4737,11 @@
     if ($test$plusargs("mac_reset_hold")) begin
       test_mac_reset_hold();
     end
+
+    // Register bubble phase, run by the sign-off in stall_reserve
+    if ($test$plusargs("bubble_latency") || test_name == "stall_reserve") begin
+      bubble_latency();
+    end
     sram_rest();
 
     $display("%0d cycles, %0d register accesses, frames passed %0d/%0d, dropped %0d/%0d", cycle, op_count,
