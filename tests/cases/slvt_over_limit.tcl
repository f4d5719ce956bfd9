# ----------------------------------------------------------------------
# slvt_over_limit.tcl
# SLVT case: a third of the cells in SLVT
# ----------------------------------------------------------------------
# expect: ^FAIL  slvt-share

set block   [ord::get_db_block]
set library [ord::get_db]

# Every third RVT cell takes its SLVT twin, which has the same footprint
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_R$} $name -> base] || [$inst isDoNotTouch]} continue
  if {[incr index] % 3} continue
  set twin [$library findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}
