# Deliberate test bug: MAC write data loses SA bit 40
# ----------------------------------------------------------------------
# bench_group_entry_not_stored.patch
# Bench case: MAC entry stored without its group bit
# ----------------------------------------------------------------------
# Applies to the release 1.1 copy of the RTL. A group SA is a spoof drop
# whatever its way holds, so frames cannot show the lost bit, and the race
# run's group SA phase must fail on the word that the SRAM model stored.
# run: +test=race +seed=11
# expect: BENCH FAIL stored MAC entry, way [0-9]+ index [0-9]+: [0-9a-f]+ written, [0-9a-f]+ stored

--- a/rtl/txas_lookup.sv
+++ b/rtl/txas_lookup.sv
@@ -373,7 +373,7 @@
   logic [31:0]   vlan_wdata;
   logic [127:0]  policy_wdata;
 
-  assign mac_wdata    = access_sweep ? 64'd0  : tw_data[63:0];
+  assign mac_wdata    = access_sweep ? 64'd0  : {tw_data[63:41], 1'b0, tw_data[39:0]};
   assign vlan_wdata   = access_sweep ? 32'd0  : tw_data[31:0];
   assign policy_wdata = access_sweep ? 128'd0 : tw_data;
 
