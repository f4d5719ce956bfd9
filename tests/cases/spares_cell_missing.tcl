# ----------------------------------------------------------------------
# spares_cell_missing.tcl
# Spare-cell case: a group without its AOI22
# ----------------------------------------------------------------------
# expect: spares contents: .* [1-9][0-9]* faults, first group 2 has 0 aoi22

set block [ord::get_db_block]

set gate [$block findInst spare_g2_aoi22]
$gate setDoNotTouch 0
[$block findNet spare_g2_low] setDoNotTouch 0
odb::dbInst_destroy $gate
