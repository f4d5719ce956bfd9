# ----------------------------------------------------------------------
# spares_used_flop_clock_tied.tcl
# Spare-cell case: a used flip-flop with its clock still tied
# ----------------------------------------------------------------------
# expect: spares used cells: [1-9][0-9]* of .*first spare_g[0-9]+_flop/CLK on spare_g[0-9]+_low, not a clock net
# needs: used list

source [file join [file dirname [info script]] spares_pick.tcl]
set block [ord::get_db_block]

set flops [lsearch -all -inline -regexp [spares_used] {^spare_g[0-9]+_flop$}]
if {![llength $flops]} {
  error "the used list names no flip-flop"
}
set name  [lindex $flops 0]
set clock [[$block findInst $name] findITerm CLK]
[spares_tie_net $name] setDoNotTouch 0
$clock disconnect
$clock connect [spares_tie_net $name]
