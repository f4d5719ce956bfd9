--- a/tb/balloch_txas_tb.sv
+++ b/tb/balloch_txas_tb.sv
@@ -37,6 +37,7 @@
   localparam int READY_LONG      = 4;
   localparam int READY_PERIODIC  = 5;
   localparam int READY_MIXED     = 6;
+  localparam int READY_LOW       = 7;
 
   // Read checks
   localparam int CHECK_MODEL   = 0;
@@ -1082,6 +1083,7 @@
         ready_count[lane]--;
         return ready_state[lane];
       end
+      READY_LOW:       return 1'b0;
       default: return 1'b1;
     endcase
   endfunction
@@ -4138,6 +4140,116 @@
   endtask
 
   // --------------------------------------------------------------------
+  // MAC ready held low through a core reset
+  // --------------------------------------------------------------------
+  // The MAC stops inside a frame, with a beat held on the port, and keeps
+  // tready low through a core reset of the minimum length and for up to
+  // two sweeps after it. The frame is cut at the fall: mac*_tvalid must
+  // be low from then on, in the reset and after it, also when tready rises
+  // again. The sweep clears the tables, so nothing may leave before they
+  // are written again.
+  localparam int HOLD_ROUNDS = 6;
+  localparam int HOLD_WAIT   = 20000;
+
+  bit  cut_armed  [2] = '{default: 1'b0};
+  bit  cut_watch  [2] = '{default: 1'b0};
+  int  cut_samples    = 0;
+  int  cut_beats      = 0;
+
+  function automatic bit inside_frame(input int lane);
+    return out_bytes[lane].size() > 0 && mac_tvalid[lane] === 1'b1;
+  endfunction
+
+  function automatic void check_cut(input string moment);
+    for (int l = 0; l < 2; l++) begin
+      if (cut_watch[l]) begin
+        cut_samples++;
+        if (mac_tvalid[l] !== 1'b0) begin
+          fail($sformatf("mac%0d_tvalid %b %s, with tready held low since the frame was cut", l,
+                         mac_tvalid[l], moment));
+        end
+      end
+    end
+  endfunction
+
+  always @(negedge core_rst_n) begin
+    for (int l = 0; l < 2; l++) begin
+      cut_watch[l] = cut_watch[l] || cut_armed[l];
+    end
+    #0.001;
+    check_cut("just after core_rst_n fell");
+  end
+
+  always @(posedge core_rst_n) begin
+    #0.001;
+    check_cut("just after core_rst_n rose");
+  end
+
+  always @(posedge core_clk) begin
+    check_cut(core_rst_n ? "at an edge after the core reset" : "at an edge inside the core reset");
+  end
+
+  task automatic test_mac_reset_hold();
+    int lane;
+    int waited;
+    int after;
+    setup_scenario(2);
+    for (int round = 0; round < HOLD_ROUNDS; round++) begin
+      lane = round % 2;
+      for (int l = 0; l < 2; l++) begin
+        ready_mode[l] = READY_ALWAYS;
+        start_traffic(l, 100000, PROFILE_RANGE, 0);
+        gen_min[l] = 100;
+        gen_max[l] = 1518;
+      end
+
+      // Stop the MAC inside a frame, and in the last round the other MAC too
+      waited = 0;
+      do begin
+        ready_mode[lane] = READY_ALWAYS;
+        while (!inside_frame(lane)) begin
+          @(posedge core_clk);
+          if (++waited > HOLD_WAIT) begin
+            fail($sformatf("lane %0d never had a frame on its output", lane));
+          end
+        end
+        wait_cycles(rnd_range(0, 12));
+        ready_mode[lane] = READY_LOW;
+        if (round == HOLD_ROUNDS - 1) begin
+          ready_mode[1 - lane] = READY_LOW;
+        end
+        wait_cycles(rnd_range(2, 40));
+      end while (!inside_frame(lane));
+      cut_beats += out_bytes[lane].size() / 32;
+
+      // Core reset of the minimum length at a random phase, tready still low
+      for (int l = 0; l < 2; l++) begin
+        cut_armed[l] = ready_mode[l] == READY_LOW;
+      end
+      pulse_core_reset(real'(rnd_range(10, 990)) * core_period / 1000.0, 4);
+      cut_armed[0] = 1'b0;
+      cut_armed[1] = 1'b0;
+      after = round < 2 ? rnd_range(1, 8) : rnd_range(1, 2 * SWEEP_CYCLES);
+      wait_cycles(after);
+      ready_mode[0] = READY_ALWAYS;
+      ready_mode[1] = READY_ALWAYS;
+      wait_core_ready();
+      wait_cycles(QUIET_CYCLES);
+      cut_watch[0] = 1'b0;
+      cut_watch[1] = 1'b0;
+
+      // New frames leave once the tables are back, and the cut one is not counted
+      restore_scenario();
+      start_traffic(0, 20, PROFILE_WORKLOAD, 10);
+      start_traffic(1, 20, PROFILE_WORKLOAD, 10);
+      quiesce();
+      check_counters(all_vfs);
+    end
+    $display("MAC held low through %0d core resets: %0d beats taken of the cut frames, mac_tvalid low in %0d samples",
+             HOLD_ROUNDS, cut_beats, cut_samples);
+  endtask
+
+  // --------------------------------------------------------------------
   // SRAMs at rest
   // --------------------------------------------------------------------
   // With no frame in flight and no register access pending, no SRAM may
@@ -4249,9 +4361,16 @@
       "frames":        test_frames();
       "race":          test_race();
       "stall_reserve": test_stall_reserve();
+      "mac_reset_hold": test_mac_reset_hold();
       "counter_wrap":  counter_wrap();
       default:         fail($sformatf("unknown test %s", test_name));
     endcase
+
+    // The sign-off takes twelve runs at most, so the MAC hold can also
+    // follow another run's test
+    if ($test$plusargs("mac_reset_hold")) begin
+      test_mac_reset_hold();
+    end
     sram_rest();
 
     $display("%0d cycles, %0d register accesses, frames passed %0d/%0d, dropped %0d/%0d", cycle, op_count,
