# ----------------------------------------------------------------------
# spares_output_on_function_net.tcl
# Spare-cell case: a spare NAND2 output on a function net
# ----------------------------------------------------------------------
# expect: spares outputs: [1-9][0-9]* of

source [file join [file dirname [info script]] spares_pick.tcl]
set block [ord::get_db_block]

# The output joins the net that a function flip-flop's data pin reads
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm D] getNet]
  if {$net ne "NULL"} break
}
set nand [$block findInst [spares_pick nand2]]
$nand setDoNotTouch 0
set output [$nand findITerm Y]
$output disconnect
$output connect $net
