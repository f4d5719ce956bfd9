# ----------------------------------------------------------------------
# spares_used_list_not_spare.tcl
# Spare-cell case: a used-list line naming a clock buffer
# ----------------------------------------------------------------------
# expect: spares used list: .* [1-9][0-9]* faults, first clkbuf_[^ ]+ is no spare cell

source [file join [file dirname [info script]] spares_pick.tcl]
set block [ord::get_db_block]

# The leaf buffer of the first clocked cell
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [string match clkbuf_* [[[[$clock getNet] getFirstOutput] getInst] getName]]} break
}
set buffer [[[$clock getNet] getFirstOutput] getInst]
spares_use_list [linsert [spares_used_lines] end [join [list [$buffer getName] [[$buffer getMaster] getName] buffer] "\t"]]
