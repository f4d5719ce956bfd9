--- a/tb/balloch_txas_tb.sv
+++ b/tb/balloch_txas_tb.sv
@@ -78,6 +78,7 @@
     bit           settled;
     int           verdict;
     int           latency;
+    string        note;
   endclass
 
   class tb_vf;
@@ -687,6 +688,9 @@
       text = {text, $sformatf(" [%s %0d bytes, first difference at byte %0d]", frame.results[i].verdict.name(),
                               frame.results[i].data.size(), first_difference)};
     end
+    if (frame.note != "") begin
+      text = {text, "; ", frame.note};
+    end
     return text;
   endfunction
 
@@ -702,8 +706,24 @@
     return 1'b1;
   endfunction
 
+  // The last frames taken as drops ahead of an output that matched nothing,
+  // because the output may be one of them
+  function automatic string drops_text(input tb_frame taken[$]);
+    string text;
+    if (taken.size() == 0) begin
+      return "";
+    end
+    text = "; taken as drops before it:";
+    for (int i = taken.size() > 3 ? taken.size() - 3 : 0; i < taken.size(); i++) begin
+      text = {text, $sformatf(" frame %0d (%0d bytes%s)", taken[i].id, taken[i].data.size(),
+                              taken[i].note == "" ? "" : {", ", taken[i].note})};
+    end
+    return text;
+  endfunction
+
   function automatic void match_output(input int lane);
     tb_frame   frame;
+    tb_frame   taken[$];
     result_q_t chosen;
     while (expect_q[lane].size() > 0) begin
       frame = expect_q[lane][0];
@@ -730,13 +750,15 @@
         return;
       end
       if (!can_drop(frame)) begin
-        fail({"output frame does not match the model: ", describe(frame, lane)});
+        fail({"output frame does not match the model: ", describe(frame, lane), drops_text(taken)});
         return;
       end
       void'(expect_q[lane].pop_front());
       settle_drop(frame);
+      taken.push_back(frame);
     end
-    fail($sformatf("lane %0d output frame of %0d bytes with no frame expected", lane, out_bytes[lane].size()));
+    fail($sformatf("lane %0d output frame of %0d bytes with no frame expected%s", lane, out_bytes[lane].size(),
+                   drops_text(taken)));
   endfunction
 
   // Everything still expected must be a drop
@@ -747,8 +769,9 @@
         frame = expect_q[l].pop_front();
         evaluate(frame);
         if (!can_drop(frame)) begin
-          fail($sformatf("lane %0d frame %0d (vf %0d, %0d bytes, accepted cycle %0d) never left the block",
-                         l, frame.id, frame.tuser[6:0], frame.data.size(), frame.first_cycle));
+          fail($sformatf("lane %0d frame %0d (vf %0d, %0d bytes, accepted cycle %0d) never left the block%s",
+                         l, frame.id, frame.tuser[6:0], frame.data.size(), frame.first_cycle,
+                         frame.note == "" ? "" : {"; ", frame.note}));
           return;
         end
         settle_drop(frame);
@@ -3029,6 +3052,443 @@
     gen_remaining[1] = 0;
     quiesce();
     check_counters(all_vfs);
+    group_sa_phase();
+  endtask
+
+  // --------------------------------------------------------------------
+  // Source addresses with the group bit
+  // --------------------------------------------------------------------
+  // An SA with the group bit (bit 40) set fails the spoof check whatever
+  // the MAC allow list holds. Flipping bit 40 also flips bit 0 of the MAC
+  // hash, so every case writes its entries at the index that its frames
+  // read, or the frames would never meet them.
+  localparam logic [47:0] GROUP_BIT = 48'h0100_0000_0000;
+  localparam logic [47:0] BROADCAST = 48'hFFFF_FFFF_FFFF;
+
+  function automatic string mac_text(input logic [47:0] sa);
+    return $sformatf("%h:%h:%h:%h:%h:%h", sa[47:40], sa[39:32], sa[31:24], sa[23:16], sa[15:8], sa[7:0]);
+  endfunction
+
+  // IPv4 or IPv6 multicast SA that hashes to the given index
+  function automatic logic [47:0] multicast_sa(input logic [7:0] gvf, input int index);
+    logic [47:0] sa;
+    sa      = chance(50) ? {24'h01_005E, 1'b0, 23'(rnd())} : {16'h3333, 32'(rnd())};
+    sa[7:0] = sa[47:40] ^ sa[39:32] ^ sa[31:24] ^ sa[23:16] ^ sa[15:8] ^ gvf ^ 8'(index);
+    return sa;
+  endfunction
+
+  function automatic void add_mac_entry(ref tb_op ops[$], input int way, input int index, input logic [47:0] sa,
+                                        input logic [7:0] gvf, input bit valid, input logic [6:0] reserved);
+    mac_claimed[index][way] = 1'b1;
+    ops.push_back(make_op(1'b1, ADDR_STAGE1, {reserved, valid, gvf, sa[47:32]}, CHECK_NONE));
+    ops.push_back(make_op(1'b1, ADDR_MAC + 16'(256 * way + index), sa[31:0], CHECK_NONE));
+  endfunction
+
+  // Index and free way for an entry of its own, away from the given index
+  function automatic void free_mac_slot(input int avoid, output int index, output int way);
+    do begin
+      index = rnd_range(0, 255);
+      way   = index == avoid ? -1 : claim_mac_way(index);
+    end while (way < 0);
+  endfunction
+
+  // MAC entries are write-only at the port, so each entry that the given
+  // accesses wrote, {STAGE1, data}, is checked against the word that its
+  // way's SRAM model stored. Every entry's STAGE1 write is in the same list.
+  function automatic void check_stored_entries(input tb_op ops[$]);
+    logic [31:0]  stage;
+    logic [127:0] word;
+    int           way;
+    int           index;
+    int           id;
+    stage = 32'd0;
+    foreach (ops[i]) begin
+      if (!ops[i].we) begin
+        continue;
+      end
+      if (ops[i].addr == ADDR_STAGE1) begin
+        stage = ops[i].wdata;
+      end
+      if (ops[i].addr < ADDR_MAC || ops[i].addr >= ADDR_VLAN) begin
+        continue;
+      end
+      way   = (ops[i].addr - ADDR_MAC) / 256;
+      index = ops[i].addr % 256;
+      id    = txas_sram_pkg::find($sformatf("g_mac_way[%0d].", way));
+      if (id < 0) begin
+        fail($sformatf("no single SRAM model found for MAC way %0d", way));
+        return;
+      end
+      if (!txas_sram_pkg::stored_word(id, index, word)) begin
+        fail($sformatf("stored MAC entry, way %0d index %0d: %h written, no word stored there", way, index,
+                       {stage, ops[i].wdata}));
+        return;
+      end
+      if (word[63:0] !== {stage, ops[i].wdata}) begin
+        fail($sformatf("stored MAC entry, way %0d index %0d: %h written, %h stored", way, index,
+                       {stage, ops[i].wdata}, word[63:0]));
+        return;
+      end
+      $display("stored MAC entry, way %0d index %0d: %h as written, SA %s", way, index, word[63:0],
+               mac_text(word[47:0]));
+    end
+  endfunction
+
+  // Group-bit entry through the port, with STAGE1 read back before and
+  // after the table write, and the stored word checked in the SRAM model
+  task automatic write_group_entry(input int way, input int index, input logic [47:0] sa, input logic [7:0] gvf,
+                                   input logic [6:0] reserved);
+    tb_op        ops[$];
+    logic [31:0] stage;
+    add_mac_entry(ops, way, index, sa, gvf, 1'b1, reserved);
+    stage = ops[0].wdata;
+    ops.insert(1, make_op(1'b0, ADDR_STAGE1, 32'd0, CHECK_MODEL));
+    ops.push_back(make_op(1'b0, ADDR_STAGE1, 32'd0, CHECK_MODEL));
+    run_ops(ops, 1'b1);
+    check_stored_entries(ops);
+    if (ops[1].rdata != stage || ops[3].rdata != stage || !ops[3].rdata[8]) begin
+      fail($sformatf("STAGE1 of the group entry %s reads %h before and %h after the table write, %h written",
+                     mac_text(sa), ops[1].rdata, ops[3].rdata, stage));
+    end
+  endtask
+
+  // Form that passes the tag check in the VF's mode, and the output length
+  function automatic tb_frame group_frame(input tb_vf vf_entry, input logic [47:0] sa, input bit priority_tag,
+                                          input string note, output int out_length);
+    tb_frame frame;
+    int      length;
+    bit      with_tag;
+    length   = rnd_range(60, 160);
+    with_tag = priority_tag && vf_entry.mode inside {MODE_TRANSPARENT, MODE_STRIP};
+    frame    = build_frame(vf_entry.lane, vf_entry.vf, sa, with_tag ? BUILD_PRIORITY : BUILD_UNTAGGED, 12'd0,
+                           vf_entry.ethertype[0], length);
+    frame.note = note;
+    case (vf_entry.mode)
+      MODE_INSERT_ONE: out_length = length + 4;
+      MODE_INSERT_TWO: out_length = length + 8;
+      MODE_STRIP:      out_length = with_tag ? length - 4 : length;
+      default:         out_length = length;
+    endcase
+    return frame;
+  endfunction
+
+  task automatic read_counts(input tb_vf vf_entry, output logic [31:0] counts[4]);
+    tb_op ops[$];
+    for (int k = 0; k < 4; k++) begin
+      ops.push_back(make_op(1'b0, counter_address(vf_entry.lane, k, vf_entry.vf), 32'd0, CHECK_MODEL));
+    end
+    run_ops(ops, 1'b1);
+    for (int k = 0; k < 4; k++) begin
+      counts[k] = ops[k].rdata;
+    end
+  endtask
+
+  // Counter steps of one VF against the count that its case expects
+  task automatic check_count_steps(input string label, input tb_vf vf_entry, input logic [31:0] opening[4],
+                                   input logic [31:0] expected[4]);
+    string       bank_names[4] = '{"passed-frame", "passed-byte", "spoof-drop", "tag-drop"};
+    logic [31:0] after[4];
+    logic [31:0] step[4];
+    read_counts(vf_entry, after);
+    for (int k = 0; k < 4; k++) begin
+      step[k] = after[k] - opening[k];
+    end
+    $display("%s: counters +%0d passed, +%0d bytes, +%0d spoof drops, +%0d tag drops", label, step[BANK_FRAMES],
+             step[BANK_BYTES], step[BANK_SPOOF], step[BANK_TAG]);
+    for (int k = 0; k < 4; k++) begin
+      if (step[k] != expected[k]) begin
+        fail($sformatf("%s: %s counter went up by %0d, %0d expected", label, bank_names[k], step[k], expected[k]));
+      end
+    end
+  endtask
+
+  function automatic void expect_verdict(input tb_frame frame, input int verdict);
+    verdict_e wanted;
+    verdict_e settled_as;
+    wanted     = verdict_e'(verdict);
+    settled_as = verdict_e'(frame.verdict);
+    if (!frame.settled || frame.verdict != verdict) begin
+      fail($sformatf("lane %0d frame %0d settled as %s, %s expected; %s", frame.lane, frame.id,
+                     frame.settled ? settled_as.name() : "nothing", wanted.name(), frame.note));
+    end
+  endfunction
+
+  task automatic group_sa_phase();
+    tb_vf        vfs[$];
+    tb_vf        vf_entry;
+    tb_op        ops[$];
+    tb_frame     frames[$];
+    int          kinds[$];
+    logic [47:0] individual[$];
+    logic [47:0] multicast[$];
+    logic [47:0] sa;
+    logic [47:0] entry_sa;
+    logic [31:0] opening[8][4];
+    logic [31:0] expected[8][4];
+    int          out_length;
+    int          way[3];
+    int          index;
+    int          entry_way;
+    string       label;
+
+    // One VF of every tag mode on both lanes. Its individual, multicast and
+    // broadcast SAs all hash to index gVF.
+    write_classes();
+    for (int l = 0; l < 2; l++) begin
+      for (int m = 0; m < 4; m++) begin
+        vf_entry = plan_vf(l, 2'(m));
+        vf_entry.vid.delete();
+        vf_entry.vid.push_back(12'd0);
+        vf_entry.sa.delete();
+        vf_entry.sa.push_back(colliding_sa(vf_entry.gvf, int'(vf_entry.gvf)));
+        vfs.push_back(vf_entry);
+        individual.push_back(vf_entry.sa[0]);
+        multicast.push_back(multicast_sa(vf_entry.gvf, int'(vf_entry.gvf)));
+      end
+    end
+
+    // Allow list written through the port
+    foreach (vfs[i]) begin
+      ops.delete();
+      add_policy_ops(ops, vfs[i]);
+      add_vlan_ops(ops, 12'd0, vfs[i].gvf);
+      index = vfs[i].gvf;
+      for (int k = 0; k < 3; k++) begin
+        way[k] = (i + k) % model.mac_ways;
+      end
+      add_mac_entry(ops, way[0], index, individual[i], vfs[i].gvf, 1'b1, 7'd0);
+      run_ops(ops, 1'b1);
+      check_stored_entries(ops);
+      write_group_entry(way[1], index, multicast[i], vfs[i].gvf, i % 2 == 1 ? 7'(rnd()) : 7'd0);
+      write_group_entry(way[2], index, BROADCAST, vfs[i].gvf, 7'd0);
+      $display("group SA entries, lane %0d VF %0d mode %0d, index %0d: individual %s in way %0d, multicast %s in way %0d, broadcast in way %0d, STAGE1 read back as written",
+               vfs[i].lane, vfs[i].vf, vfs[i].mode, index, mac_text(individual[i]), way[0], mac_text(multicast[i]),
+               way[1], way[2]);
+    end
+
+    // Individual, multicast and broadcast frames back to back, both lanes at once
+    foreach (vfs[i]) begin
+      read_counts(vfs[i], opening[i]);
+      expected[i] = '{0, 0, 0, 0};
+    end
+    for (int round = 0; round < 3; round++) begin
+      foreach (vfs[i]) begin
+        for (int k = 0; k < 3; k++) begin
+          int kind;
+          kind = (k + round + i) % 3;
+          case (kind)
+            0: begin
+              frames.push_back(group_frame(vfs[i], individual[i], round != 1, "individual SA with its own entry",
+                                           out_length));
+              expected[i][BANK_FRAMES] += 1;
+              expected[i][BANK_BYTES]  += 32'(out_length);
+            end
+            1: begin
+              frames.push_back(group_frame(vfs[i], multicast[i], round != 1,
+                                           {"multicast SA ", mac_text(multicast[i]), " with its own entry"}, out_length));
+              expected[i][BANK_SPOOF] += 1;
+            end
+            default: begin
+              frames.push_back(group_frame(vfs[i], BROADCAST, round != 1, "broadcast SA with its own entry",
+                                           out_length));
+              expected[i][BANK_SPOOF] += 1;
+            end
+          endcase
+          kinds.push_back(kind);
+          send_q[vfs[i].lane].push_back(frames[$]);
+        end
+      end
+    end
+    lane_enable[0] = 1'b1;
+    lane_enable[1] = 1'b1;
+    quiesce();
+    foreach (frames[f]) begin
+      expect_verdict(frames[f], kinds[f] == 0 ? VERDICT_PASS : VERDICT_SPOOF);
+    end
+    foreach (vfs[i]) begin
+      label = $sformatf("group SA frames, lane %0d VF %0d mode %0d: 3 individual passed, 3 multicast and 3 broadcast spoof drops",
+                        vfs[i].lane, vfs[i].vf, vfs[i].mode);
+      check_count_steps(label, vfs[i], opening[i], expected[i]);
+    end
+
+    // Runts whose SA bytes carry the group bit, from 14 bytes with a tag at byte 12
+    frames.delete();
+    foreach (vfs[i]) begin
+      read_counts(vfs[i], opening[i]);
+      expected[i] = '{0, 0, 0, 0};
+      for (int length = 7; length <= 17; length++) begin
+        tb_frame frame;
+        sa    = length % 2 == 0 ? BROADCAST : multicast[i];
+        frame = build_frame(vfs[i].lane, vfs[i].vf, sa, length < 14 ? BUILD_UNTAGGED : BUILD_CTAG, 12'd5,
+                            vfs[i].ethertype[0], length);
+        frame.note = $sformatf("runt of %0d bytes from group SA %s", length, mac_text(sa));
+        frames.push_back(frame);
+        send_q[vfs[i].lane].push_back(frame);
+        expected[i][BANK_TAG] += 1;
+      end
+    end
+    quiesce();
+    foreach (frames[f]) begin
+      expect_verdict(frames[f], VERDICT_TAG);
+    end
+    foreach (vfs[i]) begin
+      label = $sformatf("group SA runts, lane %0d VF %0d mode %0d: 11 runts of 7 to 17 bytes, tag and EtherType drops",
+                        vfs[i].lane, vfs[i].vf, vfs[i].mode);
+      check_count_steps(label, vfs[i], opening[i], expected[i]);
+    end
+
+    // SA and entry differ only in the group bit, each entry at the index
+    // that the frame reads
+    frames.delete();
+    foreach (vfs[i]) begin
+      read_counts(vfs[i], opening[i]);
+      expected[i] = '{0, 0, 0, 0};
+
+      // Group entry where an individual SA looks
+      free_mac_slot(vfs[i].gvf, index, entry_way);
+      sa       = colliding_sa(vfs[i].gvf, index);
+      entry_sa = sa | GROUP_BIT;
+      write_group_entry(entry_way, index, entry_sa, vfs[i].gvf, 7'd0);
+      for (int n = 0; n < 2; n++) begin
+        frames.push_back(group_frame(vfs[i], sa, n == 1,
+                                     $sformatf("individual SA %s meets the entry %s at index %0d", mac_text(sa),
+                                               mac_text(entry_sa), index), out_length));
+        send_q[vfs[i].lane].push_back(frames[$]);
+        expected[i][BANK_SPOOF] += 1;
+      end
+      $display("group bit only, lane %0d VF %0d mode %0d: individual SA %s reads the group entry %s, way %0d index %0d",
+               vfs[i].lane, vfs[i].vf, vfs[i].mode, mac_text(sa), mac_text(entry_sa), entry_way, index);
+
+      // Individual entry where a group SA looks
+      free_mac_slot(vfs[i].gvf, index, entry_way);
+      sa       = multicast_sa(vfs[i].gvf, index);
+      entry_sa = sa & ~GROUP_BIT;
+      ops.delete();
+      add_mac_entry(ops, entry_way, index, entry_sa, vfs[i].gvf, 1'b1, 7'd0);
+      run_ops(ops, 1'b1);
+      check_stored_entries(ops);
+      for (int n = 0; n < 2; n++) begin
+        frames.push_back(group_frame(vfs[i], sa, n == 1,
+                                     $sformatf("group SA %s meets the entry %s at index %0d", mac_text(sa),
+                                               mac_text(entry_sa), index), out_length));
+        send_q[vfs[i].lane].push_back(frames[$]);
+        expected[i][BANK_SPOOF] += 1;
+      end
+      $display("group bit only, lane %0d VF %0d mode %0d: group SA %s reads the individual entry %s, way %0d index %0d",
+               vfs[i].lane, vfs[i].vf, vfs[i].mode, mac_text(sa), mac_text(entry_sa), entry_way, index);
+    end
+    quiesce();
+    foreach (frames[f]) begin
+      expect_verdict(frames[f], VERDICT_SPOOF);
+    end
+    foreach (vfs[i]) begin
+      label = $sformatf("group bit only, lane %0d VF %0d mode %0d: 4 spoof drops", vfs[i].lane, vfs[i].vf,
+                        vfs[i].mode);
+      check_count_steps(label, vfs[i], opening[i], expected[i]);
+    end
+
+    group_sa_race(vfs);
+  endtask
+
+  // Table writes turn a MAC entry that holds exactly a group SA off and on
+  // while frames from that SA stream on both lanes. Whichever entry a
+  // lookup reads, each frame is a spoof drop.
+  task automatic group_sa_race(input tb_vf vfs[$]);
+    tb_vf        racer[2];
+    tb_vf        saved[2][$];
+    logic [47:0] saved_sa[2][$];
+    logic [47:0] sa[2];
+    int          index[2];
+    int          way[2];
+    tb_op        ops[$];
+    tb_op        writes[$];
+    int          write_lane[$];
+    logic [31:0] opening[2][4];
+    logic [31:0] expected[4];
+    int          met;
+    int          met_write;
+    longint      deadline;
+    bit          valid[2];
+
+    for (int l = 0; l < 2; l++) begin
+      racer[l]    = vfs[4 * l + (l == 0 ? MODE_INSERT_TWO : MODE_TRANSPARENT)];
+      saved_sa[l] = racer[l].sa;
+      free_mac_slot(racer[l].gvf, index[l], way[l]);
+      sa[l]       = multicast_sa(racer[l].gvf, index[l]);
+      racer[l].sa.delete();
+      racer[l].sa.push_back(sa[l]);
+      valid[l]    = 1'b1;
+      ops.delete();
+      add_mac_entry(ops, way[l], index[l], sa[l], racer[l].gvf, 1'b1, 7'd0);
+      run_ops(ops, 1'b1);
+      check_stored_entries(ops);
+      read_counts(racer[l], opening[l]);
+      saved[l] = lane_vfs[l];
+      lane_vfs[l].delete();
+      lane_vfs[l].push_back(racer[l]);
+    end
+
+    open_window();
+    for (int l = 0; l < 2; l++) begin
+      start_traffic(l, 1000000, PROFILE_RANGE, 0);
+      gen_min[l] = 60;
+      gen_max[l] = 140;
+    end
+    for (int round = 0; round < 8; round++) begin
+      int l;
+      wait_cycles(rnd_range(5, 40));
+      l        = round % 2;
+      valid[l] = !valid[l];
+      ops.delete();
+      add_mac_entry(ops, way[l], index[l], sa[l], racer[l].gvf, valid[l], 7'd0);
+      writes.push_back(ops[1]);
+      write_lane.push_back(l);
+      run_ops(ops, 1'b1);
+      check_stored_entries(ops);
+    end
+    wait_cycles(rnd_range(20, 60));
+    gen_remaining[0] = 0;
+    gen_remaining[1] = 0;
+    quiesce();
+    close_window();
+
+    // Every frame a spoof drop, and the writes really met lookups
+    foreach (writes[w]) begin
+      int l;
+      l         = write_lane[w];
+      met_write = 0;
+      foreach (window_frames[l][f]) begin
+        deadline = deadline_after(l, window_frames[l][f].first_cycle, LOOKUP_MARGIN);
+        if (window_frames[l][f].first_cycle <= writes[w].ack_cycle && deadline >= writes[w].raise_cycle) begin
+          met_write++;
+        end
+      end
+      if (met_write == 0) begin
+        fail($sformatf("group SA race: the write of lane %0d's entry at cycle %0d met no lookup", l,
+                       writes[w].raise_cycle));
+      end
+    end
+    for (int l = 0; l < 2; l++) begin
+      met = 0;
+      foreach (window_frames[l][f]) begin
+        window_frames[l][f].note = $sformatf("group SA %s while its entry was written", mac_text(sa[l]));
+        expect_verdict(window_frames[l][f], VERDICT_SPOOF);
+        foreach (writes[w]) begin
+          deadline = deadline_after(l, window_frames[l][f].first_cycle, LOOKUP_MARGIN);
+          if (write_lane[w] == l && window_frames[l][f].first_cycle <= writes[w].ack_cycle &&
+              deadline >= writes[w].raise_cycle) begin
+            met++;
+            break;
+          end
+        end
+      end
+      expected = '{0, 0, window_frames[l].size(), 0};
+      check_count_steps($sformatf("group SA race, lane %0d VF %0d mode %0d: %0d frames from %s, %0d of them looked up while its entry (way %0d, index %0d) was written, all spoof drops",
+                                  l, racer[l].vf, racer[l].mode, window_frames[l].size(), mac_text(sa[l]), met,
+                                  way[l], index[l]), racer[l], opening[l], expected);
+      lane_vfs[l] = saved[l];
+      racer[l].sa = saved_sa[l];
+    end
   endtask
 
   // --------------------------------------------------------------------
--- a/tb/models/fakeram_256x64.sv
+++ b/tb/models/fakeram_256x64.sv
@@ -34,11 +34,13 @@
     txas_sram_pkg::clock_edge(sram_id, ce_in);
     while (txas_sram_pkg::take_preset(sram_id, preset_address, preset_data)) begin
       mem[preset_address] = preset_data[63:0];
+      txas_sram_pkg::note_write(sram_id, preset_address, preset_data[63:0]);
     end
     if (ce_in) begin
       rd_out <= mem[addr_in];
       if (we_in) begin
         mem[addr_in] = wd_in;
+        txas_sram_pkg::note_write(sram_id, int'(addr_in), wd_in);
       end
     end else begin
       rd_out <= {64{1'bx}};
--- a/tb/models/txas_sram_pkg.svh
+++ b/tb/models/txas_sram_pkg.svh
@@ -85,6 +85,29 @@
   endfunction
 
   // ====================================================================
+  // Stored words
+  // ====================================================================
+
+  // A model that reports its writes keeps here the last word stored at each
+  // address. The bench checks table entries against it, because some tables
+  // are write-only at the register port.
+  logic [127:0]  stored_words[longint];
+
+  function automatic void note_write(input int id, input int address, input logic [127:0] data);
+    if (id >= 0) begin
+      stored_words[{32'(id), 32'(address)}] = data;
+    end
+  endfunction
+
+  function automatic bit stored_word(input int id, input int address, output logic [127:0] data);
+    if (!stored_words.exists({32'(id), 32'(address)})) begin
+      return 1'b0;
+    end
+    data = stored_words[{32'(id), 32'(address)}];
+    return 1'b1;
+  endfunction
+
+  // ====================================================================
   // Presets
   // ====================================================================
 
