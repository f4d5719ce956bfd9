# ----------------------------------------------------------------------
# spares_cell_not_fixed.tcl
# Spare-cell case: a spare flip-flop left movable
# ----------------------------------------------------------------------
# expect: spares placement: 1 of

set block [ord::get_db_block]

[$block findInst spare_g3_flop] setPlacementStatus PLACED
