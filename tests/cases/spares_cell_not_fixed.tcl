# ----------------------------------------------------------------------
# spares_cell_not_fixed.tcl
# Spare-cell case: a spare flip-flop left movable
# ----------------------------------------------------------------------
# expect: spares placement: 1 of

source [file join [file dirname [info script]] spares_pick.tcl]
set block [ord::get_db_block]

[$block findInst [spares_pick flop]] setPlacementStatus PLACED
