# Deliberate test bug: spoof_check_off taken from the read after the lookup's
# ----------------------------------------------------------------------
# bench_check_off_late.patch
# Bench case: policy bit 50 read one cycle late
# ----------------------------------------------------------------------
# Applies to the release 2.1 copy of the RTL. The check stage then takes
# the bit of the next SRAM access, mostly the other lane's lookup, so a
# frame follows the entry of another VF, and the race run's
# spoof_check_off phase must fail.
# run: +test=race +seed=11
# expect: BENCH FAIL (output frame does not match the model|lane [01] output frame of [0-9]+ bytes with no frame expected).*spoof_check_off (set|clear)

--- a/rtl/txas_lookup.sv
+++ b/rtl/txas_lookup.sv
@@ -551,7 +551,7 @@
       check_lane       <= entry_lane;
       check_form       <= entry_frame.form;
       check_mode       <= entry_frame.mode;
-      check_spoof_pass <= |entry_mac_hit || entry_spoof_check_off;
+      check_spoof_pass <= |entry_mac_hit || policy_rdata[50];
       check_vlan_pass  <= |entry_vlan_hit;
       check_mode_match <= entry_frame.mode == entry_policy[49:48];
       check_class_pass <= |(entry_frame.class_match & entry_policy[47:32]);
