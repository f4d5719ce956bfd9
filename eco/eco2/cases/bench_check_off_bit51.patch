# Deliberate test bug: policy bit 51 read in place of bit 50
# ----------------------------------------------------------------------
# bench_check_off_bit51.patch
# Bench case: spoof_check_off taken from reserved bit 51
# ----------------------------------------------------------------------
# Applies to the release 2.1 copy of the RTL. The phase writes bits 51 to
# 127 as none, all or some, so a VF with the bit and no reserved bits is
# then a spoof drop, and one without it but with reserved bits passes.
# run: +test=race +seed=11
# expect: BENCH FAIL (output frame does not match the model|lane [01] output frame of [0-9]+ bytes with no frame expected).*spoof_check_off (set|clear)

--- a/rtl/txas_lookup.sv
+++ b/rtl/txas_lookup.sv
@@ -520,7 +520,7 @@
   // front of it, so that a spare scan flip-flop can hold it. The check
   // stage reads it only in the cycle after a lookup read.
   always_ff @(posedge clk) begin
-    entry_spoof_check_off <= policy_rdata[50];
+    entry_spoof_check_off <= policy_rdata[51];
   end
 
   // ----------------------------------------------------------------------
