# ----------------------------------------------------------------------
# write_timing_views.tcl
# Liberty model and SPEF of one corner
# ----------------------------------------------------------------------

read_db $::env(VIEW_DB)

set corner $::env(VIEW_CORNER)
set folder $::env(VIEW_DIR)
set name   [[ord::get_db_block] getName]

# One corner a session: with several loaded, every model takes the slow
# corner's clock-to-output
source scripts/corner_views.tcl
read_corner_views $corner

# ======================================================================
# Parasitics
# ======================================================================

# The kit has one set of extraction rules, so the SPEF of every corner
# holds the same wiring; the model is timed from the file as written
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $folder/${name}_$corner.spef
read_spef $folder/${name}_$corner.spef

# ======================================================================
# Timing model
# ======================================================================

# The constraints have no driving cell on the inputs, which the model
# would otherwise count into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set model $folder/${name}_$corner.lib
write_timing_model -library_name ${name}_$corner $model

# ======================================================================
# Reset arcs
# ======================================================================

# The model keeps no set_max_delay, so a reset port's arcs are clocked
# checks against each clock that its registers use. The core reset also
# clears the first flip-flop of the core-ready synchronizer on mgmt_clk,
# where the 4 ns period would give it four times its 1 ns bound. Its
# setup arcs against a clock longer than the bound are shortened by the
# difference, so that the model is never looser than the block.
set reset_bounds {core_rst_n 1000 mgmt_rst_n 4000}

set file [open $model]
set lines [split [read $file] \n]
close $file
set pin ""
set related ""
set shift 0
set shifted 0
set output {}
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
    set shift 0
  } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
    set shift 0
  } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
    if {[dict exists $reset_bounds $pin] && [string match setup_* $type]} {
      set period [get_property [get_clocks $related] period]
      set shift [expr {max(0.0, $period - [dict get $reset_bounds $pin])}]
      if {$shift > 0} {
        incr shifted
      }
    }
  } elseif {$shift > 0 && [regexp {^(\s*(?:values\()?)"([-0-9.,eE ]+)"(.*)$} $line -> head body tail]} {
    set numbers [lmap value [split $body ,] {format %.2f [expr {[string trim $value] + $shift}]}]
    set line "$head\"[join $numbers ,]\"$tail"
  }
  lappend output $line
}
set file [open $model w]
puts -nonewline $file [join $output \n]
close $file
puts "model: $shifted reset setup arcs shortened to their set_max_delay bound"
