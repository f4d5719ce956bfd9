# Deliberate test bug: the way compare ignores stored SA bit 40
# ----------------------------------------------------------------------
# bench_group_bit_not_compared.patch
# Bench case: MAC way compare without stored bit 40
# ----------------------------------------------------------------------
# Applies to the release 1.1 copy of the RTL. An individual SA then hits
# an entry that differs from it only in the group bit, and the race run's
# group SA phase must fail.
# run: +test=race +seed=11
# expect: BENCH FAIL .*individual SA .* meets the entry

--- a/rtl/txas_lookup.sv
+++ b/rtl/txas_lookup.sv
@@ -479,7 +479,9 @@
       read_mac_hit[way] = mac_rdata[way][56]
                        && !fetch_mac_sa[way / 2][40]
                        && mac_rdata[way][55:48] == fetch_mac_gvf[way / 2]
-                       && mac_rdata[way][47:0]  == fetch_mac_sa[way / 2];
+                       && mac_rdata[way][47:41] == fetch_mac_sa[way / 2][47:41]
+                       && !fetch_mac_sa[way / 2][40]
+                       && mac_rdata[way][39:0]  == fetch_mac_sa[way / 2][39:0];
     end
     for (int way = 0; way < VLAN_WAYS; way++) begin
       read_vlan_hit[way] = vlan_rdata[way][20]
