--- a/tb/txas_model_pkg.sv
+++ b/tb/txas_model_pkg.sv
@@ -278,14 +278,15 @@
       return result;
     end
 
-    // Spoof check
+    // Spoof check. An SA with the group bit (bit 40) set fails it whatever
+    // the allow list holds, because it never names one station.
     found = 1'b0;
     for (int w = 0; w < mac_ways; w++) begin
       if (view.mac_way[w][56] && view.mac_way[w][55:48] == gvf && view.mac_way[w][47:0] == header.sa) begin
         found = 1'b1;
       end
     end
-    if (!found) begin
+    if (!found || header.sa[40]) begin
       result.verdict = VERDICT_SPOOF;
       return result;
     end
