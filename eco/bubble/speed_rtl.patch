--- a/rtl/txas_rx_slice.sv
+++ b/rtl/txas_rx_slice.sv
@@ -139,23 +139,35 @@
   logic        start_previous;
   logic        end_previous;
   logic        reserve;
-  logic [1:0]  bubble_count;
   logic [1:0]  frame_mode;
 
   logic [1:0]  head_mode;
   logic        head_extra;
   logic        hold_back;
 
+  // Register bubble: asked for, then bound to the next frame
+  logic        bubble_wait;
+  logic        bubble_bound;
+  logic [1:0]  since_last;
+  logic        last_single;
+  logic        bubble_gap;
+
   // Mode read when the first beat leaves
   assign head_mode  = head_first ? head_lookup : frame_mode;
 
   // A one-beat frame gets its empty cycle from the start spacing, so only later beats reserve
   assign head_extra = head_last && !head_first && extra_beat(frame_mode, head_above);
 
+  // A bubble's frame starts three unstalled cycles after the last beat
+  // before it, four after a one-beat frame, and a one-beat frame four
+  // after that beat. Each is two more than the spacing rules alone give.
+  assign bubble_gap = (since_last == 2'd3)
+                   || ((since_last == 2'd2) && !last_single && !head_last);
+
   assign hold_back = reserve
-                  || (bubble_count != 2'd0)
                   || (head_first && start_previous)
-                  || (head_first && head_last && end_previous);
+                  || (head_first && head_last && end_previous)
+                  || (head_first && bubble_bound && !bubble_gap);
 
   assign pop = head_valid && !stall && !hold_back;
 
@@ -171,7 +183,8 @@
   logic       start_next;
   logic       end_next;
   logic       reserve_next;
-  logic [1:0] bubble_next;
+  logic [1:0] since_last_next;
+  logic       last_single_next;
   logic [1:0] frame_mode_next;
 
   always_comb begin
@@ -184,11 +197,13 @@
       reserve_next = pop && head_extra;
     end
 
-    bubble_next = bubble_count;
-    if (bubble_req) begin
-      bubble_next = 2'd2;
-    end else if (!stall && (bubble_count != 2'd0)) begin
-      bubble_next = bubble_count - 2'd1;
+    since_last_next  = since_last;
+    last_single_next = last_single;
+    if (pop && head_last) begin
+      since_last_next  = 2'd0;
+      last_single_next = head_first;
+    end else if (!stall && (since_last != 2'd3)) begin
+      since_last_next  = since_last + 2'd1;
     end
 
     frame_mode_next = frame_mode;
@@ -202,13 +217,15 @@
       start_previous <= 1'b0;
       end_previous   <= 1'b0;
       reserve        <= 1'b0;
-      bubble_count   <= 2'd0;
+      since_last     <= 2'd3;
+      last_single    <= 1'b0;
       frame_mode     <= 2'd0;
     end else begin
       start_previous <= start_next;
       end_previous   <= end_next;
       reserve        <= reserve_next;
-      bubble_count   <= bubble_next;
+      since_last     <= since_last_next;
+      last_single    <= last_single_next;
       frame_mode     <= frame_mode_next;
     end
   end
@@ -250,6 +267,50 @@
   end
 
   // ------------------------------------------------------------------
+  // Register bubble
+  // ------------------------------------------------------------------
+
+  // A bubble never holds a beat that the skid has taken. A request binds
+  // once the skid is empty at a frame boundary, and from then on the
+  // frame that follows is taken no earlier than its spacing with the
+  // bubble allows. That parts two frame starts and two frame ends by at
+  // least four unstalled cycles, which frees a lookup slot and a counter
+  // read slot whatever the lane's phase.
+  logic       bubble_asked;
+  logic       bubble_bind;
+  logic       bubble_keep;
+  logic [1:0] since_last_idle;
+  logic       bubble_ready_gap;
+  logic       bubble_refuse;
+
+  assign bubble_asked = bubble_wait || bubble_req;
+  assign bubble_bind  = bubble_asked && !bubble_bound && in_first && !head_valid_next;
+  assign bubble_keep  = bubble_bound && !(pop && head_first);
+
+  // A bound bubble's skid holds only the frame that it waits for, so
+  // while the skid is empty nothing leaves, and the refusal below is
+  // taken from registers alone, off the pop and the pins
+  assign since_last_idle = (!stall && (since_last != 2'd3)) ? since_last + 2'd1 : since_last;
+
+  // A first beat taken at the next edge leaves one cycle later, and a
+  // one-beat frame after a longer one may wait one more cycle
+  assign bubble_ready_gap = last_single ? (since_last_idle >= 2'd2) : (since_last_idle >= 2'd1);
+
+  // Refuse the next frame's first beat
+  assign bubble_refuse = (bubble_asked && !bubble_bound)
+                      || (bubble_bound && !head_valid && !bubble_ready_gap);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      bubble_wait  <= 1'b0;
+      bubble_bound <= 1'b0;
+    end else begin
+      bubble_wait  <= bubble_asked && !bubble_bind;
+      bubble_bound <= bubble_bind || bubble_keep;
+    end
+  end
+
+  // ------------------------------------------------------------------
   // Registered ready
   // ------------------------------------------------------------------
 
@@ -277,8 +338,8 @@
   assign kept_above = slot_above[kept_slot];
 
   // A one-beat head is refused below whatever the end spacing says
-  assign kept_hold_back   = reserve_next || (bubble_next != 2'd0) || (kept_first && start_next);
-  assign pushed_hold_back = reserve_next || (bubble_next != 2'd0) || (in_first && start_next);
+  assign kept_hold_back   = reserve_next || (kept_first && start_next);
+  assign pushed_hold_back = reserve_next || (in_first && start_next);
 
   // Spill of the next head, under the frame it belongs to
   assign kept_spill = extra_beat(frame_mode_next, kept_above);
@@ -287,19 +348,21 @@
   // A one-beat frame or a reserving last beat forces an empty cycle after it.
   always_comb begin
     if (!kept_valid) begin
-      ready_idle = (bubble_next != 2'd2);
+      ready_idle = 1'b1;
     end else if (pop || !tail_valid) begin
       ready_idle = !kept_hold_back && !(kept_last && (kept_first || kept_spill));
     end else begin
       ready_idle = 1'b0;
     end
-    ready_idle = ready_idle && !sweep_busy;
+    ready_idle = ready_idle && !sweep_busy && !(bubble_refuse && in_first);
   end
 
   // A pushed beat is the next head only when the skid empties behind it
   assign ready_base = !sweep_busy && !kept_valid && !pushed_hold_back;
 
-  // Choices for a beat taken at this edge, last beats by tkeep[28] and tkeep[24]
+  // Choices for a beat taken at this edge, last beats by tkeep[28] and tkeep[24].
+  // Without a push the next beat is a first beat where in_first says so,
+  // and after a last beat it is one always.
   always_comb begin
     ready_more = ready_idle;
     for (int above = 0; above < 4; above++) begin
@@ -308,7 +371,7 @@
     if (ready) begin
       ready_more = ready_base;
       for (int above = 0; above < 4; above++) begin
-        ready_last[above] = ready_base && !in_first && !extra_beat(frame_mode_next, 2'(above));
+        ready_last[above] = ready_base && !bubble_refuse && !in_first && !extra_beat(frame_mode_next, 2'(above));
       end
     end
   end
@@ -344,6 +407,10 @@
   a_ready_room : assert property (@(posedge clk) disable iff (!rst_n)
     !$past(rst_n) || (!ready || !tail_valid));
 
+  // A bound bubble waits for a first beat that the skid does not hold yet
+  a_bubble_bind : assert property (@(posedge clk) disable iff (!rst_n)
+    !$past(rst_n) || !(bubble_bound && !$past(bubble_bound)) || (!head_valid && !tail_valid));
+
   // No beat is taken during the sweep
   a_sweep_ready : assert property (@(posedge clk) disable iff (!rst_n)
     !$past(rst_n) || (!sweep_busy || !s_tready));
