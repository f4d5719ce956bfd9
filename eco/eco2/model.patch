--- a/tb/txas_model_pkg.sv
+++ b/tb/txas_model_pkg.sv
@@ -36,6 +36,8 @@
   localparam int BANK_SPOOF  = 2;
   localparam int BANK_TAG    = 3;
 
+  localparam int POLICY_SPOOF_CHECK_OFF = 50;
+
   localparam logic [15:0] TPID_C = 16'h8100;
   localparam logic [15:0] TPID_S = 16'h88A8;
 
@@ -279,14 +281,15 @@
     end
 
     // Spoof check. An SA with the group bit (bit 40) set fails it whatever
-    // the allow list holds, because it never names one station.
+    // the allow list holds, because it never names one station. A VF whose
+    // policy entry has spoof_check_off (bit 50) set passes it with any SA.
     found = 1'b0;
     for (int w = 0; w < mac_ways; w++) begin
       if (view.mac_way[w][56] && view.mac_way[w][55:48] == gvf && view.mac_way[w][47:0] == header.sa) begin
         found = 1'b1;
       end
     end
-    if (!found || header.sa[40]) begin
+    if (!view.policy[POLICY_SPOOF_CHECK_OFF] && (!found || header.sa[40])) begin
       result.verdict = VERDICT_SPOOF;
       return result;
     end
