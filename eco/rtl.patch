--- a/rtl/txas_lookup.sv
+++ b/rtl/txas_lookup.sv
@@ -468,13 +468,16 @@
     end
   end
 
-  // Entry against comparand
+  // Entry against comparand. From release 1.1 an SA with the group bit
+  // (bit 40, the I/G bit) set hits no way, whatever the way holds, so the
+  // frame is a spoof drop.
   logic [MAC_WAYS-1:0]   read_mac_hit;
   logic [VLAN_WAYS-1:0]  read_vlan_hit;
 
   always_comb begin
     for (int way = 0; way < MAC_WAYS; way++) begin
       read_mac_hit[way] = mac_rdata[way][56]
+                       && !fetch_mac_sa[way / 2][40]
                        && mac_rdata[way][55:48] == fetch_mac_gvf[way / 2]
                        && mac_rdata[way][47:0]  == fetch_mac_sa[way / 2];
     end
