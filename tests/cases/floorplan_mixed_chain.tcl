# ----------------------------------------------------------------------
# floorplan_mixed_chain.tcl
# Floorplan check case: chains that cross clocks
# ----------------------------------------------------------------------
# expect: chains [1-9][0-9]* chains mix clocks

set block [ord::get_db_block]

# A core_clk and a mgmt_clk flip-flop trade their scan inputs
set picked {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [[[$inst findITerm CLK] getNet] getName]
  if {![dict exists $picked $clock]} {
    dict set picked $clock [$inst findITerm SI]
  }
}
set core_si [dict get $picked core_clk]
set mgmt_si [dict get $picked mgmt_clk]
set core_net [$core_si getNet]
set mgmt_net [$mgmt_si getNet]
$core_si disconnect
$mgmt_si disconnect
$core_si connect $mgmt_net
$mgmt_si connect $core_net
