# Deliberate test bug: spoof_check_off honoured on lane 0 only
# ----------------------------------------------------------------------
# bench_check_off_lane0_only.patch
# Bench case: policy bit 50 ignored for lane 1 frames
# ----------------------------------------------------------------------
# Applies to the release 2.1 copy of the RTL. A lane 1 frame from an SA
# that no way holds is then a spoof drop although its VF has the bit set,
# and the race run's spoof_check_off phase must fail on lane 1.
# run: +test=race +seed=11
# expect: BENCH FAIL output frame does not match the model: lane 1 .*\]; spoof_check_off set

--- a/rtl/txas_lookup.sv
+++ b/rtl/txas_lookup.sv
@@ -551,7 +551,7 @@
       check_lane       <= entry_lane;
       check_form       <= entry_frame.form;
       check_mode       <= entry_frame.mode;
-      check_spoof_pass <= |entry_mac_hit || entry_spoof_check_off;
+      check_spoof_pass <= |entry_mac_hit || (entry_spoof_check_off && !entry_lane);
       check_vlan_pass  <= |entry_vlan_hit;
       check_mode_match <= entry_frame.mode == entry_policy[49:48];
       check_class_pass <= |(entry_frame.class_match & entry_policy[47:32]);
