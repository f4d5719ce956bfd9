--- a/rtl/balloch_txas.sv
+++ b/rtl/balloch_txas.sv
@@ -309,6 +309,7 @@
   ) u_lane0 (
     .clk           (core_clk),
     .rst_n         (core_rst_sync_n),
+    .scan_en       (scan_en),
     .sweep_busy    (sweep_busy),
     .s_tdata       (sch0_tdata),
     .s_tkeep       (sch0_tkeep),
@@ -371,6 +372,7 @@
   ) u_lane1 (
     .clk           (core_clk),
     .rst_n         (core_rst_sync_n),
+    .scan_en       (scan_en),
     .sweep_busy    (sweep_busy),
     .s_tdata       (sch1_tdata),
     .s_tkeep       (sch1_tkeep),
--- a/rtl/txas_counters.sv
+++ b/rtl/txas_counters.sv
@@ -308,12 +308,25 @@
   assign count_base = forward_count ? sum_count : data_count;
   assign bytes_base = forward_bytes ? sum_bytes : data_bytes;
 
+  // Carry select written out, so that the upper 48 bits do not wait for
+  // the carry of the low 16. An addend never exceeds 16 bits.
+  logic [16:0]   count_low;
+  logic [47:0]   count_high_plus;
+  logic [16:0]   bytes_low;
+  logic [47:0]   bytes_high_plus;
+
+  assign count_low       = {1'b0, count_base[15:0]} + 17'd1;
+  assign count_high_plus = count_base[63:16] + 48'd1;
+
+  assign bytes_low       = {1'b0, bytes_base[15:0]} + {1'b0, add_bytes};
+  assign bytes_high_plus = bytes_base[63:16] + 48'd1;
+
   always_ff @(posedge clk) begin
     if (add_update) begin
-      sum_count <= count_base + 64'd1;
+      sum_count <= {(count_low[16] ? count_high_plus : count_base[63:16]), count_low[15:0]};
     end
     if (add_update && add_bytes_active) begin
-      sum_bytes <= bytes_base + {48'd0, add_bytes};
+      sum_bytes <= {(bytes_low[16] ? bytes_high_plus : bytes_base[63:16]), bytes_low[15:0]};
     end
   end
 
--- a/rtl/txas_lane.sv
+++ b/rtl/txas_lane.sv
@@ -11,6 +11,7 @@
 ) (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
   input  logic         sweep_busy,
 
   // Input stream
@@ -241,6 +242,7 @@
   txas_tx_slice u_tx_slice (
     .clk      (clk),
     .rst_n    (rst_n),
+    .scan_en  (scan_en),
     .in_valid (tx_valid),
     .in_data  (tx_data),
     .in_keep  (tx_keep),
--- a/rtl/txas_rewrite.sv
+++ b/rtl/txas_rewrite.sv
@@ -72,9 +72,11 @@
   logic [13:0]  frame_length;
 
   logic [1:0]   in_op;
-  logic [5:0]   in_growth;
+  logic [6:0]   count_plus_four;
+  logic [6:0]   count_plus_eight;
   logic [6:0]   in_available;
   logic         in_strip;
+  logic         in_overflow;
   logic         lookahead_wait;
   logic         beat_load;
 
@@ -92,18 +94,26 @@
     end
   end
 
-  // Bytes added ahead of the beat, so the output count is ready for stage 2
+  // Output count of the beat, so the output count is ready for stage 2.
+  // Both sums come from the count alone and the operation selects one
+  // last, in parallel with its decode.
+  assign count_plus_four  = {1'b0, in_count} + 7'd4;
+  assign count_plus_eight = {1'b0, in_count} + 7'd8;
+
   always_comb begin
     case (in_op)
-      OP_INSERT_ONE: in_growth = 6'd4;
-      OP_INSERT_TWO: in_growth = 6'd8;
-      default:       in_growth = 6'd0;
+      OP_INSERT_ONE: in_available = count_plus_four;
+      OP_INSERT_TWO: in_available = count_plus_eight;
+      default:       in_available = {1'b0, in_count};
     endcase
   end
-
-  assign in_available = {1'b0, in_count} + {1'b0, in_growth};
   assign in_strip     = (in_op == OP_STRIP);
 
+  // Overflow from the count alone, in parallel with the op decode. It
+  // matches in_available > 32 for beats of up to 32 bytes.
+  assign in_overflow  = ((in_op == OP_INSERT_ONE) && (in_count > 6'd28))
+                     || ((in_op == OP_INSERT_TWO) && (in_count > 6'd24));
+
   // A strip beat other than the last needs the next beat in the lookahead stage.
   // Where the scheduler left a gap, the beat stays here and the empty cycle behind it is dropped.
   assign lookahead_wait = beat_valid && beat_strip_more && !in_valid;
@@ -124,7 +134,7 @@
       beat_count      <= in_count;
       beat_data       <= in_data;
       beat_available  <= in_available;
-      beat_overflow   <= in_available > 7'd32;
+      beat_overflow   <= in_overflow;
       beat_strip      <= in_strip;
       beat_strip_more <= in_strip && !in_last;
       beat_silent     <= in_strip && in_last && !in_first && (in_count <= 6'd4);
@@ -320,6 +330,10 @@
   a_strip_length : assert property (@(posedge clk) disable iff (!rst_n)
     !$past(rst_n) || (stall || !beat_valid || !beat_strip || !beat_first || beat_count >= 6'd18));
 
+  // A beat holds at most 32 bytes
+  a_beat_count : assert property (@(posedge clk) disable iff (!rst_n)
+    !$past(rst_n) || (!in_valid || in_count <= 6'd32));
+
   // The lookahead stage holds the same frame's next beat
   a_lookahead_frame : assert property (@(posedge clk) disable iff (!rst_n)
     !$past(rst_n) || (stall || !beat_valid || !beat_strip_more || !in_valid || !in_first));
--- a/rtl/txas_rx_slice.sv
+++ b/rtl/txas_rx_slice.sv
@@ -56,37 +56,81 @@
         || ((mode == MODE_INSERT_TWO) && above[0]);
   endfunction
 
-  function automatic logic [1:0] count_above(input logic [5:0] count);
-    return {count > 6'd28, count > 6'd24};
-  endfunction
-
   // ------------------------------------------------------------------
-  // Skid entries, head first
+  // Skid slots
   // ------------------------------------------------------------------
 
   logic         ready;
-  logic         in_first;
-  logic [5:0]   in_count;
   logic         push;
   logic         pop;
+  logic         in_first;
 
   logic         head_valid;
+  logic         tail_valid;
+  logic         write_pointer;
+  logic         read_pointer;
+  logic         read_pointer_data;
+
+  logic         slot_load  [2];
+  logic         slot_first [2];
+  logic         slot_last  [2];
+  logic [31:0]  slot_keep  [2];
+  logic [15:0]  slot_tuser [2];
+  logic [255:0] slot_data  [2];
+  logic [1:0]   slot_above [2];
+  logic [1:0]   slot_mode  [2];
+
+  assign s_tready = ready;
+  assign push     = s_tvalid && ready;
+
+  // While ready is high the skid holds at most one beat, so the slot that
+  // the write pointer names is free and can load from the pins in every
+  // such cycle. This keeps s_tvalid off the 305 load enables.
+  assign slot_load[0] = ready && !write_pointer;
+  assign slot_load[1] = ready && write_pointer;
+
+  always_ff @(posedge clk) begin
+    for (int slot = 0; slot < 2; slot++) begin
+      if (slot_load[slot]) begin
+        slot_first[slot] <= in_first;
+        slot_last[slot]  <= s_tlast;
+        slot_keep[slot]  <= s_tkeep;
+        slot_tuser[slot] <= s_tuser;
+        slot_data[slot]  <= s_tdata;
+      end
+    end
+  end
+
+  // Byte count flags of a contiguous tkeep, above 28 and above 24
+  assign slot_above[0] = {slot_keep[0][28], slot_keep[0][24]};
+  assign slot_above[1] = {slot_keep[1][28], slot_keep[1][24]};
+
+  // Tag mode of each slot, read before the head select
+  assign slot_mode[0] = mode_table[{slot_tuser[0][6:0], 1'b0} +: 2];
+  assign slot_mode[1] = mode_table[{slot_tuser[1][6:0], 1'b0} +: 2];
+
+  // ------------------------------------------------------------------
+  // Head select
+  // ------------------------------------------------------------------
+
   logic         head_first;
   logic         head_last;
-  logic [5:0]   head_count;
+  logic [31:0]  head_keep;
+  logic [1:0]   head_above;
+  logic [1:0]   head_lookup;
   logic [15:0]  head_tuser;
   logic [255:0] head_data;
 
-  logic         tail_valid;
-  logic         tail_first;
-  logic         tail_last;
-  logic [5:0]   tail_count;
-  logic [15:0]  tail_tuser;
-  logic [255:0] tail_data;
-
-  assign s_tready = ready;
-  assign push     = s_tvalid && ready;
-  assign in_count = keep_count(s_tkeep);
+  // Control fields
+  assign head_first  = slot_first[read_pointer];
+  assign head_last   = slot_last[read_pointer];
+  assign head_keep   = slot_keep[read_pointer];
+  assign head_above  = slot_above[read_pointer];
+  assign head_lookup = slot_mode[read_pointer];
+
+  // Data fields, on a copy of the read pointer
+  assign head_tuser = slot_tuser[read_pointer_data];
+  assign head_data  = slot_data[read_pointer_data];
 
   // ------------------------------------------------------------------
   // Release rules
@@ -103,10 +147,10 @@
   logic        hold_back;
 
   // Mode read when the first beat leaves
-  assign head_mode  = head_first ? mode_table[{head_tuser[6:0], 1'b0} +: 2] : frame_mode;
+  assign head_mode  = head_first ? head_lookup : frame_mode;
 
   // A one-beat frame gets its empty cycle from the start spacing, so only later beats reserve
-  assign head_extra = head_last && !head_first && extra_beat(frame_mode, count_above(head_count));
+  assign head_extra = head_last && !head_first && extra_beat(frame_mode, head_above);
 
   assign hold_back = reserve
                   || (bubble_count != 2'd0)
@@ -118,7 +162,7 @@
   assign beat_valid = pop;
   assign beat_first = head_first;
   assign beat_last  = head_last;
-  assign beat_count = head_count;
+  assign beat_count = keep_count(head_keep);
   assign beat_tuser = head_tuser;
   assign beat_data  = head_data;
   assign beat_mode  = head_mode;
@@ -173,112 +217,112 @@
   // Skid update
   // ------------------------------------------------------------------
 
-  logic       kept_valid;
-  logic       head_load;
-  logic       tail_load;
-  logic       head_valid_next;
-  logic       tail_valid_next;
-  logic       next_first;
-  logic       next_last;
-  logic [1:0] next_above;
+  logic kept_valid;
+  logic head_valid_next;
+  logic tail_valid_next;
 
   // Entry at the head once the pop is done
   assign kept_valid = pop ? tail_valid : head_valid;
 
   assign head_valid_next = kept_valid || push;
   assign tail_valid_next = pop ? (tail_valid && push) : (tail_valid || (head_valid && push));
-  assign head_load       = pop || !head_valid;
-
-  // The tail loads whenever a push could land there, so s_tvalid does not reach its enables
-  assign tail_load       = ready && head_valid && !pop;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      head_valid <= 1'b0;
-      tail_valid <= 1'b0;
-      in_first   <= 1'b1;
+      head_valid        <= 1'b0;
+      tail_valid        <= 1'b0;
+      in_first          <= 1'b1;
+      write_pointer     <= 1'b0;
+      read_pointer      <= 1'b0;
+      read_pointer_data <= 1'b0;
     end else begin
       head_valid <= head_valid_next;
       tail_valid <= tail_valid_next;
       if (push) begin
-        in_first <= s_tlast;
+        in_first      <= s_tlast;
+        write_pointer <= !write_pointer;
       end
-    end
-  end
-
-  always_ff @(posedge clk) begin
-    if (head_load) begin
-      if (pop && tail_valid) begin
-        head_first <= tail_first;
-        head_last  <= tail_last;
-        head_count <= tail_count;
-        head_tuser <= tail_tuser;
-        head_data  <= tail_data;
-      end else begin
-        head_first <= in_first;
-        head_last  <= s_tlast;
-        head_count <= in_count;
-        head_tuser <= s_tuser;
-        head_data  <= s_tdata;
+      if (pop) begin
+        read_pointer      <= !read_pointer;
+        read_pointer_data <= !read_pointer_data;
       end
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (tail_load) begin
-      tail_first <= in_first;
-      tail_last  <= s_tlast;
-      tail_count <= in_count;
-      tail_tuser <= s_tuser;
-      tail_data  <= s_tdata;
-    end
-  end
-
   // ------------------------------------------------------------------
   // Registered ready
   // ------------------------------------------------------------------
 
-  // The head for the next cycle comes from the skid or the pins
-  assign next_first = kept_valid ? (pop ? tail_first : head_first) : in_first;
-  assign next_last  = kept_valid ? (pop ? tail_last  : head_last)  : s_tlast;
-  assign next_above = kept_valid ? count_above(pop ? tail_count : head_count) : {s_tkeep[28], s_tkeep[24]};
-
-  logic [1:0] occupancy_next;
-  logic       next_hold_back;
-  logic       next_spill_frame;
-  logic       next_spill_head;
-  logic       next_spill;
-  logic       ready_if_spill;
-  logic       ready_if_no_spill;
+  // The next ready is chosen by s_tvalid, s_tlast and the two tkeep flags
+  // of the beat on the pins. Every choice is computed from registered
+  // state, so the pins pass through the final multiplexer alone.
+
+  logic       kept_slot;
+  logic       kept_first;
+  logic       kept_last;
+  logic [1:0] kept_above;
+  logic       kept_hold_back;
+  logic       kept_spill;
+  logic       pushed_hold_back;
+  logic       ready_idle;
+  logic       ready_base;
+  logic       ready_more;
+  logic [3:0] ready_last;
   logic       ready_next;
 
-  assign occupancy_next = {1'b0, head_valid_next} + {1'b0, tail_valid_next};
+  // Head kept without a push, from the slot after the pop
+  assign kept_slot  = read_pointer ^ pop;
+  assign kept_first = slot_first[kept_slot];
+  assign kept_last  = slot_last[kept_slot];
+  assign kept_above = slot_above[kept_slot];
 
   // A one-beat head is refused below whatever the end spacing says
-  assign next_hold_back = reserve_next
-                       || (bubble_next != 2'd0)
-                       || (next_first && start_next);
+  assign kept_hold_back   = reserve_next || (bubble_next != 2'd0) || (kept_first && start_next);
+  assign pushed_hold_back = reserve_next || (bubble_next != 2'd0) || (in_first && start_next);
 
   // Spill of the next head, under the frame it belongs to
-  assign next_spill_frame = extra_beat(frame_mode, next_above);
-  assign next_spill_head  = extra_beat(head_mode, next_above);
-  assign next_spill       = (pop && head_first) ? next_spill_head : next_spill_frame;
+  assign kept_spill = extra_beat(frame_mode_next, kept_above);
+
+  // Accept another beat only where it will leave at once, so the skid adds no latency.
+  // A one-beat frame or a reserving last beat forces an empty cycle after it.
+  always_comb begin
+    if (!kept_valid) begin
+      ready_idle = (bubble_next != 2'd2);
+    end else if (pop || !tail_valid) begin
+      ready_idle = !kept_hold_back && !(kept_last && (kept_first || kept_spill));
+    end else begin
+      ready_idle = 1'b0;
+    end
+    ready_idle = ready_idle && !sweep_busy;
+  end
 
-  // Accept another beat only where it will leave at once, so the skid adds no latency
+  // A pushed beat is the next head only when the skid empties behind it
+  assign ready_base = !sweep_busy && !kept_valid && !pushed_hold_back;
+
+  // Choices for a beat taken at this edge, last beats by tkeep[28] and tkeep[24]
   always_comb begin
-    ready_if_no_spill = 1'b0;
-    ready_if_spill    = 1'b0;
-    if (occupancy_next == 2'd0) begin
-      ready_if_no_spill = (bubble_next != 2'd2);
-      ready_if_spill    = (bubble_next != 2'd2);
-    end else if (occupancy_next == 2'd1) begin
-      ready_if_no_spill = !next_hold_back && !(next_last && next_first);
-      ready_if_spill    = !next_hold_back && !next_last;
+    ready_more = ready_idle;
+    for (int above = 0; above < 4; above++) begin
+      ready_last[above] = ready_idle;
+    end
+    if (ready) begin
+      ready_more = ready_base;
+      for (int above = 0; above < 4; above++) begin
+        ready_last[above] = ready_base && !in_first && !extra_beat(frame_mode_next, 2'(above));
+      end
     end
   end
 
-  // A one-beat frame or a reserving last beat forces an empty cycle after it
-  assign ready_next = !sweep_busy && (next_spill ? ready_if_spill : ready_if_no_spill);
+  // Pin select
+  always_comb begin
+    if (!s_tvalid) begin
+      ready_next = ready_idle;
+    end else if (!s_tlast) begin
+      ready_next = ready_more;
+    end else begin
+      ready_next = ready_last[{s_tkeep[28], s_tkeep[24]}];
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -304,4 +348,12 @@
   a_sweep_ready : assert property (@(posedge clk) disable iff (!rst_n)
     !$past(rst_n) || (!sweep_busy || !s_tready));
 
+  // The write pointer names the free slot behind the head, or the head when empty
+  a_pointer_order : assert property (@(posedge clk) disable iff (!rst_n)
+    !$past(rst_n) || (write_pointer == (read_pointer ^ (head_valid ^ tail_valid))));
+
+  // Both copies of the read pointer agree
+  a_pointer_copy : assert property (@(posedge clk) disable iff (!rst_n)
+    !$past(rst_n) || (read_pointer == read_pointer_data));
+
 endmodule
--- a/rtl/txas_tx_slice.sv
+++ b/rtl/txas_tx_slice.sv
@@ -6,6 +6,7 @@
 module txas_tx_slice (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
 
   // Beat from the rewrite
   input  logic         in_valid,
@@ -32,51 +33,95 @@
 
   logic         take;
   logic         output_free;
+  logic         skid_load;
+  logic         output_load;
+  logic         skid_valid_next;
+  logic         output_clk;
+  logic         skid_clk;
 
-  // The lane sees only the registered skid state
-  assign stall = skid_valid;
-  assign take  = in_valid && !skid_valid;
+  assign take            = in_valid && !skid_valid;
+  assign skid_valid_next = !output_free && (skid_valid || take);
 
   // m_tready reaches these enables directly, so a refused beat is held at the same edge
   assign output_free = !m_tvalid || m_tready;
+  assign skid_load   = take && !output_free;
 
-  // Output register; tlast is loaded only with a beat, so that it is
-  // never unknown after reset while the lane behind is still empty
+  // The output gate stays open in reset, so that its bank takes the
+  // reset whatever the MAC does
+  assign output_load = output_free || !rst_n;
+
+  // ------------------------------------------------------------------
+  // Data bank clock gates
+  // ------------------------------------------------------------------
+
+  // The wide banks load on gated clocks, so that m_tready drives two gate
+  // enables and three flip-flop enables instead of some 600
+  txas_clock_gate u_output_gate (
+    .clk         (clk),
+    .enable      (output_load),
+    .test_enable (scan_en),
+    .gated_clk   (output_clk)
+  );
+
+  txas_clock_gate u_skid_gate (
+    .clk         (clk),
+    .enable      (skid_load),
+    .test_enable (scan_en),
+    .gated_clk   (skid_clk)
+  );
+
+  // ------------------------------------------------------------------
+  // Output register
+  // ------------------------------------------------------------------
+
+  // The valid flag stays on the free clock, so that a reset clears it at
+  // the first edge
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       m_tvalid <= 1'b0;
-      m_tkeep  <= '0;
-      m_tlast  <= 1'b0;
     end else if (output_free) begin
       m_tvalid <= skid_valid || take;
-      m_tkeep  <= skid_valid ? skid_keep : in_keep;
-      m_tlast  <= skid_valid ? skid_last : (in_valid && in_last);
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (output_free) begin
-      m_tdata <= skid_valid ? skid_data  : in_data;
-      m_tuser <= skid_valid ? skid_tuser : in_tuser;
+  // tlast is loaded only with a beat, so that it is never unknown after
+  // reset while the lane behind is still empty
+  always_ff @(posedge output_clk) begin
+    if (!rst_n) begin
+      m_tkeep <= '0;
+      m_tlast <= 1'b0;
+    end else begin
+      m_tkeep <= skid_valid ? skid_keep : in_keep;
+      m_tlast <= skid_valid ? skid_last : (in_valid && in_last);
     end
   end
 
+  always_ff @(posedge output_clk) begin
+    m_tdata <= skid_valid ? skid_data  : in_data;
+    m_tuser <= skid_valid ? skid_tuser : in_tuser;
+  end
+
+  // ------------------------------------------------------------------
   // Skid
+  // ------------------------------------------------------------------
+
+  // stall is a copy of skid_valid. It drives the lane's stall tree, and
+  // skid_valid keeps only the local take and enable logic.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       skid_valid <= 1'b0;
+      stall      <= 1'b0;
     end else begin
-      skid_valid <= !output_free && (skid_valid || take);
+      skid_valid <= skid_valid_next;
+      stall      <= skid_valid_next;
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (take && !output_free) begin
-      skid_data  <= in_data;
-      skid_keep  <= in_keep;
-      skid_last  <= in_last;
-      skid_tuser <= in_tuser;
-    end
+  always_ff @(posedge skid_clk) begin
+    skid_data  <= in_data;
+    skid_keep  <= in_keep;
+    skid_last  <= in_last;
+    skid_tuser <= in_tuser;
   end
 
 endmodule
