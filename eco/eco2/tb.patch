--- a/tb/balloch_txas_tb.sv
+++ b/tb/balloch_txas_tb.sv
@@ -2692,7 +2692,8 @@
     send_q[0].push_back(build_frame(0, early.vf, early.sa[0], BUILD_UNTAGGED, 12'd0, 16'h88F7, 64));
     quiesce();
 
-    // One VF of every mode on both lanes, reserved bits set in half of the entries
+    // One VF of every mode on both lanes, reserved bits set in half of the
+    // entries and spoof_check_off clear in all
     for (int l = 0; l < 2; l++) begin
       for (int m = 0; m < 4; m++) begin
         edge_vf[l][m] = plan_vf(l, 2'(m));
@@ -2710,7 +2711,7 @@
       if (i % 2 == 1) begin
         ops.push_back(make_op(1'b1, ADDR_STAGE2, rnd(), CHECK_NONE));
         ops.push_back(make_op(1'b1, ADDR_STAGE3, rnd(), CHECK_NONE));
-        ops.push_back(make_op(1'b1, ADDR_STAGE1, {14'(rnd()), vfs[i].mode, vfs[i].class_mask}, CHECK_NONE));
+        ops.push_back(make_op(1'b1, ADDR_STAGE1, {13'(rnd()), 1'b0, vfs[i].mode, vfs[i].class_mask}, CHECK_NONE));
         ops.push_back(make_op(1'b1, ADDR_POLICY + 16'(vfs[i].gvf), {vfs[i].ctci, vfs[i].stci}, CHECK_NONE));
         foreach (vfs[i].sa[k]) begin
           add_mac_ops(ops, vfs[i].sa[k], vfs[i].gvf, 1'b1, 7'(rnd() | 1));
@@ -3053,6 +3054,7 @@
     quiesce();
     check_counters(all_vfs);
     group_sa_phase();
+    spoof_check_off_phase();
   endtask
 
   // --------------------------------------------------------------------
@@ -3492,6 +3494,609 @@
   endtask
 
   // --------------------------------------------------------------------
+  // Spoof check turned off by the policy entry
+  // --------------------------------------------------------------------
+  // Policy bit 50, written as STAGE1 bit 18, lets every frame of its VF
+  // past the spoof check whatever its SA and the MAC allow list hold, and
+  // the later checks judge the frame as before. Ten VFs side by side on
+  // each lane have the bit on every other one, so that a VF with the bit
+  // has neighbours without it in its own lane and at its index in the other.
+  localparam logic [31:0] STAGE1_CHECK_OFF = 32'h0004_0000;
+  localparam logic [31:0] STAGE1_RESERVED  = 32'hFFF8_0000;
+  localparam int          OFF_BLOCK        = 10;
+
+  localparam int SA_OWN        = 0;
+  localparam int SA_UNKNOWN    = 1;
+  localparam int SA_MULTICAST  = 2;
+  localparam int SA_BROADCAST  = 3;
+  localparam int SA_OTHER_VF   = 4;
+  localparam int SA_OWN_GROUP  = 5;
+  localparam int SA_HELD_GROUP = 6;
+  localparam int SA_KINDS      = 7;
+
+  localparam int SHAPE_GOOD      = 0;
+  localparam int SHAPE_STAG      = 1;
+  localparam int SHAPE_ETHERTYPE = 2;
+  localparam int SHAPE_RUNT      = 3;
+
+  typedef struct {
+    int          vf_index;
+    int          sa_kind;
+    logic [47:0] sa;
+    int          shape;
+    int          form;
+    logic [11:0] vid;
+    logic [15:0] ethertype;
+    int          length;
+  } probe_t;
+
+  tb_vf        off_vfs[$];
+  bit          off_set[$];
+  logic [47:0] off_group[$];
+
+  function automatic string sa_kind_text(input int kind);
+    case (kind)
+      SA_OWN:       return "own SA";
+      SA_UNKNOWN:   return "unknown individual SA";
+      SA_MULTICAST: return "multicast SA";
+      SA_BROADCAST: return "broadcast SA";
+      SA_OTHER_VF:  return "SA of another VF";
+      SA_OWN_GROUP: return "own SA with the group bit";
+      default:      return "multicast SA held for the VF";
+    endcase
+  endfunction
+
+  function automatic string bit_text(input bit value);
+    if (value) begin
+      return "set";
+    end
+    return "clear";
+  endfunction
+
+  function automatic string shape_text(input int shape);
+    case (shape)
+      SHAPE_GOOD:      return "allowed tags and EtherType";
+      SHAPE_STAG:      return "S-tag";
+      SHAPE_ETHERTYPE: return "EtherType outside the class mask";
+      default:         return "runt";
+    endcase
+  endfunction
+
+  // Policy write with the bit and none, all or some of bits 51 to 127 set,
+  // and STAGE1 read back before and after the table write
+  function automatic void add_check_off_policy(ref tb_op ops[$], input tb_vf vf_entry, input bit check_off,
+                                               input int pattern);
+    logic [31:0] reserved[3];
+    case (pattern % 3)
+      0:       reserved = '{32'd0, 32'd0, 32'd0};
+      1:       reserved = '{STAGE1_RESERVED, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
+      default: reserved = '{rnd() & STAGE1_RESERVED, rnd(), rnd()};
+    endcase
+    ops.push_back(make_op(1'b1, ADDR_STAGE2, reserved[1], CHECK_NONE));
+    ops.push_back(make_op(1'b1, ADDR_STAGE3, reserved[2], CHECK_NONE));
+    ops.push_back(make_op(1'b1, ADDR_STAGE1, reserved[0] | (check_off ? STAGE1_CHECK_OFF : 32'd0) |
+                          {14'd0, vf_entry.mode, vf_entry.class_mask}, CHECK_NONE));
+    ops.push_back(make_op(1'b0, ADDR_STAGE1, 32'd0, CHECK_MODEL));
+    ops.push_back(make_op(1'b1, ADDR_POLICY + 16'(vf_entry.gvf), {vf_entry.ctci, vf_entry.stci}, CHECK_NONE));
+    ops.push_back(make_op(1'b0, ADDR_STAGE1, 32'd0, CHECK_MODEL));
+  endfunction
+
+  // Policy entries are write-only at the port, so each entry that the given
+  // accesses wrote, {STAGE3, STAGE2, STAGE1, data}, is checked against the
+  // word that the policy SRAM model stored, and each STAGE1 read against the
+  // value last written. stage holds the STAGE values before the accesses.
+  function automatic void check_stored_policies(input tb_op ops[$], input logic [31:0] stage[3]);
+    logic [127:0] word;
+    logic [127:0] written;
+    int           id;
+    int           gvf;
+    id = txas_sram_pkg::find("u_sram_policy.");
+    if (id < 0) begin
+      fail("no single SRAM model found for the policy table");
+      return;
+    end
+    foreach (ops[i]) begin
+      if (!ops[i].we) begin
+        if (ops[i].addr == ADDR_STAGE1 && ops[i].rdata !== stage[0]) begin
+          fail($sformatf("STAGE1 reads %h, %h written (spoof_check_off %0d)", ops[i].rdata, stage[0], stage[0][18]));
+          return;
+        end
+        continue;
+      end
+      if (ops[i].addr >= ADDR_STAGE1 && ops[i].addr <= ADDR_STAGE3) begin
+        stage[ops[i].addr - ADDR_STAGE1] = ops[i].wdata;
+      end
+      if (!model.is_policy_address(ops[i].addr)) begin
+        continue;
+      end
+      gvf     = ops[i].addr[7:0];
+      written = {stage[2], stage[1], stage[0], ops[i].wdata};
+      if (!txas_sram_pkg::stored_word(id, gvf, word)) begin
+        fail($sformatf("stored policy entry, gVF %0d: %h written, no word stored there", gvf, written));
+        return;
+      end
+      if (word !== written) begin
+        fail($sformatf("stored policy entry, gVF %0d: %h written, %h stored", gvf, written, word));
+        return;
+      end
+      $display("stored policy entry, gVF %0d: %h as written, spoof_check_off %0d", gvf, word,
+               word[POLICY_SPOOF_CHECK_OFF]);
+    end
+  endfunction
+
+  // Own SA in a free way at its index, a multicast SA held for the VF at
+  // another index, and the VF's VIDs
+  function automatic void add_check_off_entries(ref tb_op ops[$], input tb_vf vf_entry, output logic [47:0] group);
+    int index;
+    int way;
+    int group_index;
+    int group_way;
+    int count;
+    do begin
+      vf_entry.sa[0] = random_sa();
+      index          = hash_mac(vf_entry.sa[0], vf_entry.gvf);
+      way            = claim_mac_way(index);
+    end while (way < 0);
+    add_mac_entry(ops, way, index, vf_entry.sa[0], vf_entry.gvf, 1'b1, 7'd0);
+    free_mac_slot(index, group_index, group_way);
+    group = multicast_sa(vf_entry.gvf, group_index);
+    add_mac_entry(ops, group_way, group_index, group, vf_entry.gvf, 1'b1, 7'd0);
+    foreach (vf_entry.vid[v]) begin
+      count = ops.size();
+      add_vlan_ops(ops, vf_entry.vid[v], vf_entry.gvf);
+      if (ops.size() == count) begin
+        fail($sformatf("VLAN index of VID %0d for gVF %0d is full", vf_entry.vid[v], vf_entry.gvf));
+      end
+    end
+  endfunction
+
+  function automatic probe_t make_probe(input int vf_index, input int sa_kind, input int shape);
+    tb_vf        vf_entry;
+    probe_t      probe;
+    logic [15:0] refused[$];
+    vf_entry        = off_vfs[vf_index];
+    probe.vf_index  = vf_index;
+    probe.sa_kind   = sa_kind;
+    probe.shape     = shape;
+    probe.form      = BUILD_UNTAGGED;
+    probe.vid       = 12'd0;
+    probe.ethertype = vf_entry.ethertype[rnd_range(0, vf_entry.ethertype.size() - 1)];
+    probe.length    = rnd_range(60, 140);
+    case (sa_kind)
+      SA_OWN:       probe.sa = vf_entry.sa[0];
+      SA_UNKNOWN:   probe.sa = random_sa();
+      SA_MULTICAST: probe.sa = multicast_sa(vf_entry.gvf, rnd_range(0, 255));
+      SA_BROADCAST: probe.sa = BROADCAST;
+      SA_OTHER_VF:  probe.sa = off_vfs[(vf_index + rnd_range(1, off_vfs.size() - 1)) % off_vfs.size()].sa[0];
+      SA_OWN_GROUP: probe.sa = vf_entry.sa[0] | GROUP_BIT;
+      default:      probe.sa = off_group[vf_index];
+    endcase
+    case (shape)
+      SHAPE_GOOD: begin
+        if (vf_entry.mode == MODE_TRANSPARENT) begin
+          probe.vid  = vf_entry.vid[rnd_range(0, vf_entry.vid.size() - 1)];
+          probe.form = probe.vid != 12'd0 ? BUILD_CTAG : (chance(50) ? BUILD_PRIORITY : BUILD_UNTAGGED);
+        end else if (vf_entry.mode == MODE_STRIP) begin
+          probe.form = chance(50) ? BUILD_PRIORITY : BUILD_UNTAGGED;
+        end
+      end
+      SHAPE_STAG: begin
+        probe.form = BUILD_STAG;
+        probe.vid  = 12'(rnd_range(1, 4095));
+      end
+      SHAPE_ETHERTYPE: begin
+        foreach (ethertype_pool[i]) begin
+          if (!class_match(ethertype_pool[i], vf_entry.class_mask)) begin
+            refused.push_back(ethertype_pool[i]);
+          end
+        end
+        probe.ethertype = refused[rnd_range(0, refused.size() - 1)];
+      end
+      default: begin
+        probe.length = rnd_range(7, 17);
+        probe.form   = probe.length < 14 ? BUILD_UNTAGGED : BUILD_CTAG;
+        probe.vid    = 12'd5;
+      end
+    endcase
+    return probe;
+  endfunction
+
+  // The verdict that the specification gives, worked out apart from the model
+  function automatic int probe_verdict(input probe_t probe, input bit check_off);
+    if (probe.shape == SHAPE_RUNT) begin
+      return VERDICT_TAG;
+    end
+    if (!check_off && probe.sa_kind != SA_OWN) begin
+      return VERDICT_SPOOF;
+    end
+    return probe.shape == SHAPE_GOOD ? VERDICT_PASS : VERDICT_TAG;
+  endfunction
+
+  function automatic int probe_out_length(input probe_t probe);
+    case (off_vfs[probe.vf_index].mode)
+      MODE_INSERT_ONE: return probe.length + 4;
+      MODE_INSERT_TWO: return probe.length + 8;
+      MODE_STRIP:      return probe.form == BUILD_PRIORITY ? probe.length - 4 : probe.length;
+      default:         return probe.length;
+    endcase
+  endfunction
+
+  // Counts of a VF from the model, or from the block where a frame that
+  // raced a write left the model a range
+  task automatic opening_counts(input tb_vf vf_entry, output logic [31:0] counts[4]);
+    bit open;
+    open = 1'b0;
+    for (int k = 0; k < 4; k++) begin
+      open |= model.count_min[vf_entry.lane][k][vf_entry.vf] != model.count_max[vf_entry.lane][k][vf_entry.vf];
+      counts[k] = model.count_min[vf_entry.lane][k][vf_entry.vf][31:0];
+    end
+    if (open) begin
+      read_counts(vf_entry, counts);
+    end
+  endtask
+
+  // The given frames shuffled on each lane, both lanes at once, each checked
+  // against its own verdict and every VF's counters against their sum
+  task automatic check_off_round(input probe_t probes[$], input string label);
+    probe_t      lane_probes[2][$];
+    probe_t      probe;
+    tb_frame     frame;
+    tb_frame     frames[$];
+    int          verdicts[$];
+    logic [31:0] opening[2 * OFF_BLOCK][4];
+    logic [31:0] expected[2 * OFF_BLOCK][4];
+    int          sent[2 * OFF_BLOCK];
+    int          verdict;
+    int          index;
+    int          pick;
+
+    foreach (probes[p]) begin
+      lane_probes[off_vfs[probes[p].vf_index].lane].push_back(probes[p]);
+    end
+    for (int l = 0; l < 2; l++) begin
+      for (int i = lane_probes[l].size() - 1; i > 0; i--) begin
+        pick              = rnd_range(0, i);
+        probe             = lane_probes[l][i];
+        lane_probes[l][i] = lane_probes[l][pick];
+        lane_probes[l][pick] = probe;
+      end
+    end
+    foreach (off_vfs[i]) begin
+      opening_counts(off_vfs[i], opening[i]);
+      expected[i] = '{0, 0, 0, 0};
+      sent[i]     = 0;
+    end
+
+    for (int l = 0; l < 2; l++) begin
+      foreach (lane_probes[l][p]) begin
+        probe   = lane_probes[l][p];
+        index   = probe.vf_index;
+        verdict = probe_verdict(probe, off_set[index]);
+        frame   = build_frame(l, off_vfs[index].vf, probe.sa, probe.form, probe.vid, probe.ethertype, probe.length);
+        frame.note = $sformatf("spoof_check_off %s, %s %s, %s", bit_text(off_set[index]),
+                               sa_kind_text(probe.sa_kind), mac_text(probe.sa), shape_text(probe.shape));
+        case (verdict)
+          VERDICT_PASS: begin
+            expected[index][BANK_FRAMES] += 1;
+            expected[index][BANK_BYTES]  += 32'(probe_out_length(probe));
+          end
+          VERDICT_SPOOF: expected[index][BANK_SPOOF] += 1;
+          default:       expected[index][BANK_TAG] += 1;
+        endcase
+        sent[index]++;
+        frames.push_back(frame);
+        verdicts.push_back(verdict);
+        send_q[l].push_back(frame);
+      end
+    end
+    lane_enable[0] = 1'b1;
+    lane_enable[1] = 1'b1;
+    quiesce();
+
+    foreach (frames[f]) begin
+      expect_verdict(frames[f], verdicts[f]);
+    end
+    foreach (off_vfs[i]) begin
+      check_count_steps($sformatf("spoof_check_off, %s, lane %0d VF %0d mode %0d bit %s: %0d frames", label,
+                                  off_vfs[i].lane, off_vfs[i].vf, off_vfs[i].mode, bit_text(off_set[i]),
+                                  sent[i]), off_vfs[i], opening[i], expected[i]);
+    end
+  endtask
+
+  task automatic spoof_check_off_phase();
+    probe_t      probes[$];
+    tb_op        ops[$];
+    tb_vf        vf_entry;
+    logic [47:0] group;
+    logic [31:0] stage[3];
+    int          base;
+    int          tries;
+    int          rank[2];
+    bit          free;
+    bit          check_off;
+    string       patterns[3] = '{"none", "all", "some"};
+
+    write_classes();
+
+    // Ten free VF numbers in a row on both lanes
+    tries = 0;
+    do begin
+      base = rnd_range(0, 128 - OFF_BLOCK);
+      free = 1'b1;
+      for (int k = 0; k < OFF_BLOCK; k++) begin
+        free &= vf_used[0][base + k] == 0 && vf_used[1][base + k] == 0;
+      end
+      tries++;
+    end while (!free && tries < 1000);
+    if (!free) begin
+      fail("no ten free VF numbers in a row on both lanes for the spoof_check_off phase");
+      return;
+    end
+    for (int k = 0; k < OFF_BLOCK; k++) begin
+      vf_used[0][base + k] = 1;
+      vf_used[1][base + k] = 1;
+    end
+
+    // The bit on lane 0's odd and lane 1's even VFs of the block, its first
+    // and last VF aside, in the four tag modes on each lane
+    off_vfs.delete();
+    off_set.delete();
+    off_group.delete();
+    rank = '{0, 0};
+    for (int l = 0; l < 2; l++) begin
+      for (int k = 0; k < OFF_BLOCK; k++) begin
+        check_off = k > 0 && k < OFF_BLOCK - 1 && (k + l) % 2 == 1;
+        vf_entry  = plan_vf(l, check_off ? 2'(rank[l]) : 2'(k));
+        rank[l]  += int'(check_off);
+        vf_used[l][vf_entry.vf] = 0;
+        vf_entry.vf  = base + k;
+        vf_entry.gvf = {l[0], 7'(base + k)};
+        vf_entry.sa  = vf_entry.sa[0:0];
+        vf_entry.vid = '{12'd0, 12'(rnd_range(1, 4095))};
+        off_vfs.push_back(vf_entry);
+        off_set.push_back(check_off);
+        all_vfs.push_back(vf_entry);
+      end
+    end
+    stage = model.stage;
+    foreach (off_vfs[i]) begin
+      add_check_off_policy(ops, off_vfs[i], off_set[i], i);
+      add_check_off_entries(ops, off_vfs[i], group);
+      off_group.push_back(group);
+    end
+    run_ops(ops, 1'b1);
+    check_stored_policies(ops, stage);
+    foreach (off_vfs[i]) begin
+      $display("spoof_check_off VF, lane %0d VF %0d mode %0d: bit %s, reserved bits %s, own SA %s, held multicast SA %s",
+               off_vfs[i].lane, off_vfs[i].vf, off_vfs[i].mode, bit_text(off_set[i]), patterns[i % 3],
+               mac_text(off_vfs[i].sa[0]), mac_text(off_group[i]));
+    end
+
+    // Every SA kind from every VF, in an allowed form and in one that a later check refuses
+    foreach (off_vfs[i]) begin
+      for (int kind = 0; kind < SA_KINDS; kind++) begin
+        probes.push_back(make_probe(i, kind, SHAPE_GOOD));
+        probes.push_back(make_probe(i, kind, 1 + (kind + i) % 3));
+      end
+    end
+    check_off_round(probes, "bit on every other VF");
+    check_off_race();
+
+    // The same frames with every bit flipped and other reserved bits
+    ops.delete();
+    stage = model.stage;
+    foreach (off_vfs[i]) begin
+      off_set[i] = !off_set[i];
+      add_check_off_policy(ops, off_vfs[i], off_set[i], i + 1);
+    end
+    run_ops(ops, 1'b1);
+    check_stored_policies(ops, stage);
+    check_off_round(probes, "every bit flipped");
+    check_off_sweep();
+  endtask
+
+  // The bit set and cleared on one VF of each lane while frames stream from
+  // it and from a neighbour that keeps it clear, most of them from SAs that
+  // no way holds. Each write also changes the VF's TCIs, which its insert-two
+  // frames carry, so a passed frame shows the entry that it followed whole.
+  task automatic check_off_race();
+    int          racer[2];
+    int          neighbour[2];
+    tb_vf        saved[2][$];
+    tb_op        ops[$];
+    tb_op        writes[$];
+    int          write_lane[$];
+    logic [31:0] stage[3];
+    tb_vf        checked[$];
+    header_t     header;
+    longint      deadline;
+    int          met_write;
+    int          met[2];
+    int          looked_up[2];
+    int          passed[2];
+    int          spoofed[2];
+    int          index;
+
+    for (int l = 0; l < 2; l++) begin
+      racer[l] = -1;
+      foreach (off_vfs[i]) begin
+        if (off_vfs[i].lane == l && off_set[i] && off_vfs[i].mode == MODE_INSERT_TWO) begin
+          racer[l] = i;
+        end
+      end
+      if (racer[l] < 0) begin
+        fail($sformatf("no insert-two VF with spoof_check_off set on lane %0d", l));
+        return;
+      end
+      neighbour[l] = racer[l] + 1;
+      off_vfs[racer[l]].sa.push_back(random_sa());
+      off_vfs[racer[l]].sa.push_back(multicast_sa(off_vfs[racer[l]].gvf, rnd_range(0, 255)));
+      off_vfs[racer[l]].sa.push_back(BROADCAST);
+      off_vfs[neighbour[l]].sa.push_back(random_sa());
+      off_vfs[neighbour[l]].sa.push_back(multicast_sa(off_vfs[neighbour[l]].gvf, rnd_range(0, 255)));
+      saved[l] = lane_vfs[l];
+      lane_vfs[l].delete();
+      lane_vfs[l].push_back(off_vfs[racer[l]]);
+      lane_vfs[l].push_back(off_vfs[neighbour[l]]);
+      checked.push_back(off_vfs[racer[l]]);
+      checked.push_back(off_vfs[neighbour[l]]);
+    end
+
+    open_window();
+    for (int l = 0; l < 2; l++) begin
+      start_traffic(l, 1000000, PROFILE_RANGE, 10);
+      gen_min[l] = 60;
+      gen_max[l] = 140;
+    end
+    for (int round = 0; round < 12; round++) begin
+      int l;
+      int i;
+      wait_cycles(rnd_range(5, 40));
+      l          = round % 2;
+      i          = racer[l];
+      off_set[i] = !off_set[i];
+      off_vfs[i].stci = random_tci(12'(rnd()));
+      off_vfs[i].ctci = random_tci(12'(rnd_range(1, 4095)));
+      ops.delete();
+      stage = model.stage;
+      add_check_off_policy(ops, off_vfs[i], off_set[i], round);
+      writes.push_back(ops[4]);  // the policy write
+      write_lane.push_back(l);
+      run_ops(ops, 1'b1);
+      check_stored_policies(ops, stage);
+    end
+    wait_cycles(rnd_range(20, 60));
+    gen_remaining[0] = 0;
+    gen_remaining[1] = 0;
+    quiesce();
+    close_window();
+
+    // Every write met a lookup of its VF, and its frames from SAs outside the
+    // allow list both passed and were spoof drops
+    met[0] = 0;
+    met[1] = 0;
+    foreach (writes[w]) begin
+      int l;
+      l         = write_lane[w];
+      met_write = 0;
+      foreach (window_frames[l][f]) begin
+        deadline = deadline_after(l, window_frames[l][f].first_cycle, LOOKUP_MARGIN);
+        if (window_frames[l][f].tuser[6:0] == 7'(off_vfs[racer[l]].vf) &&
+            window_frames[l][f].first_cycle <= writes[w].ack_cycle && deadline >= writes[w].raise_cycle) begin
+          met_write++;
+        end
+      end
+      if (met_write == 0) begin
+        fail($sformatf("spoof_check_off race: the policy write of lane %0d's VF at cycle %0d met no lookup", l,
+                       writes[w].raise_cycle));
+      end
+      met[l] += met_write;
+    end
+    for (int l = 0; l < 2; l++) begin
+      looked_up[l] = 0;
+      passed[l]    = 0;
+      spoofed[l]   = 0;
+      foreach (window_frames[l][f]) begin
+        if (window_frames[l][f].tuser[6:0] != 7'(off_vfs[racer[l]].vf) || window_frames[l][f].data.size() < 18) begin
+          continue;
+        end
+        header = parse_header(window_frames[l][f].data);
+        if (header.sa == off_vfs[racer[l]].sa[0]) begin
+          continue;
+        end
+        looked_up[l]++;
+        passed[l]  += window_frames[l][f].verdict == VERDICT_PASS;
+        spoofed[l] += window_frames[l][f].verdict == VERDICT_SPOOF;
+      end
+      $display("spoof_check_off race, lane %0d VF %0d: %0d frames from SAs outside the allow list, %0d passed, %0d spoof drops; %0d lookups met its %0d writes",
+               l, off_vfs[racer[l]].vf, looked_up[l], passed[l], spoofed[l], met[l], writes.size() / 2);
+      if (passed[l] == 0 || spoofed[l] == 0) begin
+        fail($sformatf("spoof_check_off race, lane %0d: %0d of its frames from SAs outside the allow list passed and %0d were spoof drops; both must occur",
+                       l, passed[l], spoofed[l]));
+      end
+      lane_vfs[l] = saved[l];
+      index = racer[l];
+      off_vfs[index].sa = off_vfs[index].sa[0:0];
+      index = neighbour[l];
+      off_vfs[index].sa = off_vfs[index].sa[0:0];
+    end
+    check_counters(checked);
+  endtask
+
+  // The sweep clears the bit with the rest of the entry. With the bit on
+  // every VF of the phase, a core reset and no policy written after it, each
+  // frame is a spoof drop, where a bit left set would make it a tag and
+  // EtherType drop.
+  task automatic check_off_sweep();
+    tb_op         ops[$];
+    tb_frame      frames[$];
+    tb_frame      frame;
+    logic [31:0]  stage[3];
+    logic [31:0]  value;
+    logic [47:0]  sa[3];
+    logic [127:0] word;
+    int           id;
+
+    // The bit on every VF of the phase
+    stage = model.stage;
+    foreach (off_vfs[i]) begin
+      if (!off_set[i]) begin
+        off_set[i] = 1'b1;
+        add_check_off_policy(ops, off_vfs[i], 1'b1, i);
+      end
+    end
+    run_ops(ops, 1'b1);
+    check_stored_policies(ops, stage);
+
+    // Core reset, then frames with no table written
+    pulse_core_reset(0.3 * core_period, 4);
+    wait_core_ready();
+    foreach (off_vfs[i]) begin
+      off_set[i] = 1'b0;
+      sa = '{off_vfs[i].sa[0], multicast_sa(off_vfs[i].gvf, rnd_range(0, 255)), BROADCAST};
+      foreach (sa[s]) begin
+        frame = build_frame(off_vfs[i].lane, off_vfs[i].vf, sa[s], BUILD_UNTAGGED, 12'd0, off_vfs[i].ethertype[0],
+                            rnd_range(60, 140));
+        frame.note = $sformatf("SA %s after a core reset that swept spoof_check_off", mac_text(sa[s]));
+        frames.push_back(frame);
+        send_q[off_vfs[i].lane].push_back(frame);
+      end
+    end
+    lane_enable[0] = 1'b1;
+    lane_enable[1] = 1'b1;
+    quiesce();
+    foreach (frames[f]) begin
+      expect_verdict(frames[f], VERDICT_SPOOF);
+    end
+    foreach (off_vfs[i]) begin
+      ops.delete();
+      for (int k = 0; k < 4; k++) begin
+        ops.push_back(make_op(1'b0, counter_address(off_vfs[i].lane, k, off_vfs[i].vf), 32'd0, CHECK_NONE));
+      end
+      run_ops(ops, 1'b1);
+      $display("spoof_check_off after the sweep, lane %0d VF %0d: counters %0d passed, %0d bytes, %0d spoof drops, %0d tag drops",
+               off_vfs[i].lane, off_vfs[i].vf, ops[BANK_FRAMES].rdata, ops[BANK_BYTES].rdata, ops[BANK_SPOOF].rdata,
+               ops[BANK_TAG].rdata);
+      if (ops[BANK_FRAMES].rdata != 0 || ops[BANK_BYTES].rdata != 0 || ops[BANK_SPOOF].rdata != 3 ||
+          ops[BANK_TAG].rdata != 0) begin
+        fail($sformatf("spoof_check_off after the sweep, lane %0d VF %0d: %0d spoof drops and %0d tag drops, 3 spoof drops expected",
+                       off_vfs[i].lane, off_vfs[i].vf, ops[BANK_SPOOF].rdata, ops[BANK_TAG].rdata));
+      end
+    end
+
+    // STAGE1 and the stored entries
+    reg_read(ADDR_STAGE1, value);
+    id = txas_sram_pkg::find("u_sram_policy.");
+    foreach (off_vfs[i]) begin
+      if (id < 0 || !txas_sram_pkg::stored_word(id, off_vfs[i].gvf, word) || word !== 128'd0) begin
+        fail($sformatf("policy entry of gVF %0d not swept to zero: %h", off_vfs[i].gvf, word));
+      end
+    end
+    $display("spoof_check_off after a core reset: STAGE1 reads %h, the %0d policy entries of the phase stored as zero",
+             value, off_vfs.size());
+  endtask
+
+  // --------------------------------------------------------------------
   // MAC stall while a reserved beat is due
   // --------------------------------------------------------------------
   task automatic test_stall_reserve();
--- a/tb/models/fakeram_256x128.sv
+++ b/tb/models/fakeram_256x128.sv
@@ -34,11 +34,13 @@
     txas_sram_pkg::clock_edge(sram_id, ce_in);
     while (txas_sram_pkg::take_preset(sram_id, preset_address, preset_data)) begin
       mem[preset_address] = preset_data[127:0];
+      txas_sram_pkg::note_write(sram_id, preset_address, preset_data[127:0]);
     end
     if (ce_in) begin
       rd_out <= mem[addr_in];
       if (we_in) begin
         mem[addr_in] = wd_in;
+        txas_sram_pkg::note_write(sram_id, int'(addr_in), wd_in);
       end
     end else begin
       rd_out <= {128{1'bx}};
