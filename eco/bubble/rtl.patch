--- a/rtl/txas_rx_slice.sv
+++ b/rtl/txas_rx_slice.sv
@@ -95,23 +95,35 @@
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
   assign head_mode  = head_first ? mode_table[{head_tuser[6:0], 1'b0} +: 2] : frame_mode;
 
   // A one-beat frame gets its empty cycle from the start spacing, so only later beats reserve
   assign head_extra = head_last && !head_first && extra_beat(frame_mode, count_above(head_count));
 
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
 
@@ -127,7 +139,8 @@
   logic       start_next;
   logic       end_next;
   logic       reserve_next;
-  logic [1:0] bubble_next;
+  logic [1:0] since_last_next;
+  logic       last_single_next;
   logic [1:0] frame_mode_next;
 
   always_comb begin
@@ -140,11 +153,13 @@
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
@@ -158,13 +173,15 @@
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
@@ -235,6 +252,43 @@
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
+  logic bubble_asked;
+  logic bubble_bind;
+  logic bubble_keep;
+  logic bubble_ready_gap;
+  logic bubble_refuse;
+
+  assign bubble_asked = bubble_wait || bubble_req;
+  assign bubble_bind  = bubble_asked && !bubble_bound && in_first && !head_valid_next;
+  assign bubble_keep  = bubble_bound && !(pop && head_first);
+
+  // A first beat taken at the next edge leaves one cycle later, and a
+  // one-beat frame after a longer one may wait one more cycle
+  assign bubble_ready_gap = last_single_next ? (since_last_next >= 2'd2) : (since_last_next >= 2'd1);
+
+  // Refuse the next frame's first beat
+  assign bubble_refuse = (bubble_asked && !bubble_bound) || (bubble_keep && !bubble_ready_gap);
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
 
@@ -256,7 +310,6 @@
 
   // A one-beat head is refused below whatever the end spacing says
   assign next_hold_back = reserve_next
-                       || (bubble_next != 2'd0)
                        || (next_first && start_next);
 
   // Spill of the next head, under the frame it belongs to
@@ -269,16 +322,19 @@
     ready_if_no_spill = 1'b0;
     ready_if_spill    = 1'b0;
     if (occupancy_next == 2'd0) begin
-      ready_if_no_spill = (bubble_next != 2'd2);
-      ready_if_spill    = (bubble_next != 2'd2);
+      ready_if_no_spill = 1'b1;
+      ready_if_spill    = 1'b1;
     end else if (occupancy_next == 2'd1) begin
       ready_if_no_spill = !next_hold_back && !(next_last && next_first);
       ready_if_spill    = !next_hold_back && !next_last;
     end
   end
 
-  // A one-beat frame or a reserving last beat forces an empty cycle after it
-  assign ready_next = !sweep_busy && (next_spill ? ready_if_spill : ready_if_no_spill);
+  // A one-beat frame or a reserving last beat forces an empty cycle after it.
+  // At a frame boundary a bubble can refuse the next frame.
+  assign ready_next = !sweep_busy
+                   && !(bubble_refuse && (push ? s_tlast : in_first))
+                   && (next_spill ? ready_if_spill : ready_if_no_spill);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -300,6 +356,10 @@
   a_ready_room : assert property (@(posedge clk) disable iff (!rst_n)
     !$past(rst_n) || (!ready || !tail_valid));
 
+  // A bound bubble waits for a first beat that the skid does not hold yet
+  a_bubble_bind : assert property (@(posedge clk) disable iff (!rst_n)
+    !$past(rst_n) || !(bubble_bound && !$past(bubble_bound)) || (!head_valid && !tail_valid));
+
   // No beat is taken during the sweep
   a_sweep_ready : assert property (@(posedge clk) disable iff (!rst_n)
     !$past(rst_n) || (!sweep_busy || !s_tready));
