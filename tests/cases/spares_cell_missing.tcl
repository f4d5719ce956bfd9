# ----------------------------------------------------------------------
# spares_cell_missing.tcl
# Spare-cell case: a group without its AOI22
# ----------------------------------------------------------------------
# expect: spares contents: .* [1-9][0-9]* faults, first group [0-9]+ has 0 aoi22

source [file join [file dirname [info script]] spares_pick.tcl]
set block [ord::get_db_block]

set name [spares_pick aoi22]
set gate [$block findInst $name]
$gate setDoNotTouch 0
[spares_tie_net $name] setDoNotTouch 0
odb::dbInst_destroy $gate
