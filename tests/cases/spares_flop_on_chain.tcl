# ----------------------------------------------------------------------
# spares_flop_on_chain.tcl
# Spare-cell case: a spare flip-flop fed from a scan chain
# ----------------------------------------------------------------------
# expect: spares scan: [1-9][0-9]* of [0-9]+ spare flip-flops on a scan chain

set block [ord::get_db_block]

# The spare flip-flop of group 1 takes its scan data from the output of
# a chained flip-flop, as a stitch that missed the spare would leave it
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL"} break
}
[$block findNet spare_g1_low] setDoNotTouch 0
set scan_in [[$block findInst spare_g1_flop] findITerm SI]
$scan_in disconnect
$scan_in connect $net
