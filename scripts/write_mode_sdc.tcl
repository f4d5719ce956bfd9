# ----------------------------------------------------------------------
# write_mode_sdc.tcl
# Constraints of one mode, resolved on the final layout
# ----------------------------------------------------------------------

read_db $::env(VIEW_DB)

set mode   $::env(VIEW_MODE)
set folder $::env(VIEW_DIR)
set name   [[ord::get_db_block] getName]

# Port budgets are set against the registers' mean clock arrival, which
# the constraints find on the timed layout. Both corners are loaded, so
# that the arrival of each is known; the file written here holds the
# result and needs no helper.
source scripts/corner_views.tcl
define_corners SS FF
read_corner_views SS SS
read_corner_views FF FF
source $platform_dir/setRC.tcl
read_spef -corner SS $::env(VIEW_SPEF_SS)
read_spef -corner FF $::env(VIEW_SPEF_FF)

set ::clock_tree_built 1
set constraints constraints/${name}_$mode.sdc
if {$mode eq "func" && [info exists ::env(VIEW_FUNC_SDC)] && $::env(VIEW_FUNC_SDC) ne ""} {
  set constraints $::env(VIEW_FUNC_SDC)
}
read_sdc $constraints
foreach corner {SS FF} {
  foreach clock {core_clk mgmt_clk} {
    dict set arrivals $corner $clock [mean_clock_arrival $clock $corner]
  }
}

# The compatible form keeps the transition limits, which the plain one
# leaves out
set resolved $folder/work/${name}_${mode}_resolved.sdc
write_sdc -compatible -digits 4 $resolved

# ======================================================================
# Port budgets without the block's register pins
# ======================================================================

# The budgets count from the clock arrival at one register of the block,
# which a top cannot name. Each is written against the clock port
# instead, moved by the registers' mean arrival at the corner that makes
# the check tighter: the slow corner's for input setup and output hold,
# the fast corner's for input hold and output setup. The view is then
# exact at the slow corner for input setup and tighter than the block
# elsewhere by at most the spread between the corners.
set file [open $resolved]
set lines [split [read $file] \n]
close $file
set output {}
set moved 0
foreach line $lines {
  if {[string first "-reference_pin" $line] < 0} {
    lappend output $line
    continue
  }
  if {![regexp {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{[^\}]+\}\] (\[get_ports \{[^\}]+\}\])$} \
        $line -> command value clock side ports]} {
    error "unread reference pin in $resolved: $line"
  }
  set input [expr {$command eq "set_input_delay"}]
  set max   [expr {$side eq "max"}]
  set corner [expr {$input == $max ? "SS" : "FF"}]
  set arrival [dict get $arrivals $corner $clock]
  set value [expr {$input ? $value + $arrival : $value - $arrival}]
  lappend output [format "%s %.4f -clock \[get_clocks {%s}\] -%s -add_delay %s" $command $value $clock $side $ports]
  incr moved
}
set file [open $folder/${name}_$mode.sdc w]
puts -nonewline $file [join $output \n]
close $file
puts "sdc: $moved port delays moved from register pins to the clock ports"
