# ----------------------------------------------------------------------
# netlist_from_db.tcl
# Netlist of a layout, without taps and fillers
# ----------------------------------------------------------------------

read_db $::env(CHECK_DB)

# A test case edits the layout here, before the netlist is written
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

# Cells without a signal pin are left out
set block [ord::get_db_block]
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  if {[$master isBlock]} continue
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    lappend physical [$master getName]
  }
}

write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
