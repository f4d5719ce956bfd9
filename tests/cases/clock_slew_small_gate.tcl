# ----------------------------------------------------------------------
# clock_slew_small_gate.tcl
# Clock slew case: a weak RVT driver on an SRAM clock
# ----------------------------------------------------------------------
# expect: ^FAIL  clock-slew .* over 50 ps

# The cell that drives the policy SRAM's clock pin becomes the weakest
# RVT cell of its kind, far too small for the 25 fF macro clock pin
set block   [ord::get_db_block]
set library [ord::get_db]
set clock_net [[[$block findInst u_lookup.u_sram_policy.u_ram] findITerm clk] getNet]
set driver    [[$clock_net getFirstOutput] getInst]
switch -glob [[$driver getMaster] getName] {
  ICG* {set weak ICGx1_ASAP7_75t_R}
  INV* {set weak INVx1_ASAP7_75t_R}
  default {set weak BUFx2_ASAP7_75t_R}
}
$driver swapMaster [$library findMaster $weak]
