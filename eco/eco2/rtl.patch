--- a/rtl/txas_lookup.sv
+++ b/rtl/txas_lookup.sv
@@ -496,6 +496,7 @@
   logic [MAC_WAYS-1:0]   entry_mac_hit;
   logic [VLAN_WAYS-1:0]  entry_vlan_hit;
   logic [49:0]           entry_policy;
+  logic                  entry_spoof_check_off;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -515,6 +516,13 @@
     end
   end
 
+  // Release 2.1 policy bit 50. It loads in every cycle, with no select in
+  // front of it, so that a spare scan flip-flop can hold it. The check
+  // stage reads it only in the cycle after a lookup read.
+  always_ff @(posedge clk) begin
+    entry_spoof_check_off <= policy_rdata[50];
+  end
+
   // ----------------------------------------------------------------------
   // Way OR and policy decode
   // ----------------------------------------------------------------------
@@ -543,7 +551,7 @@
       check_lane       <= entry_lane;
       check_form       <= entry_frame.form;
       check_mode       <= entry_frame.mode;
-      check_spoof_pass <= |entry_mac_hit;
+      check_spoof_pass <= |entry_mac_hit || entry_spoof_check_off;
       check_vlan_pass  <= |entry_vlan_hit;
       check_mode_match <= entry_frame.mode == entry_policy[49:48];
       check_class_pass <= |(entry_frame.class_match & entry_policy[47:32]);
