# ----------------------------------------------------------------------
# spares_flop_on_chain.tcl
# Spare-cell case: a spare flip-flop fed from a scan chain
# ----------------------------------------------------------------------
# expect: spares scan: [1-9][0-9]* of [0-9]+ spare flip-flops on a scan chain

source [file join [file dirname [info script]] spares_pick.tcl]
set block [ord::get_db_block]

# A spare flip-flop takes its scan data from the output of a chained
# flip-flop, as a stitch that missed the spare would leave it
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL"} break
}
set name [spares_pick flop]
[spares_tie_net $name] setDoNotTouch 0
set scan_in [[$block findInst $name] findITerm SI]
$scan_in disconnect
$scan_in connect $net
