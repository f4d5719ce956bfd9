# Deliberate test bug: the sweep leaves lane 1's policy entries
# ----------------------------------------------------------------------
# bench_check_off_not_swept.patch
# Bench case: policy entries of gVFs 128 to 255 not swept
# ----------------------------------------------------------------------
# Applies to the release 2.1 copy of the RTL. With the MAC allow list
# swept, release 1.1's frames are spoof drops whatever the policy entry
# holds. A lane 1 entry with spoof_check_off that outlives a core reset
# makes its frames tag and EtherType drops, and the race run's
# spoof_check_off phase must fail after the sweep.
# run: +test=race +seed=11
# expect: BENCH FAIL spoof_check_off after the sweep, lane 1 VF [0-9]+: 0 spoof drops and 3 tag drops

--- a/rtl/txas_lookup.sv
+++ b/rtl/txas_lookup.sv
@@ -264,7 +264,7 @@
       vlan_ce_next     = '1;
       vlan_we_next     = '1;
       policy_ce_next   = 1'b1;
-      policy_we_next   = 1'b1;
+      policy_we_next   = !sweep_addr[7];
       mac_addr_next    = sweep_addr;
       vlan_addr_next   = sweep_addr;
       policy_addr_next = sweep_addr;
