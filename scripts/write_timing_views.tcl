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
# Grade derates and reset bounds
# ======================================================================

# The reset releases take the bounds of the release's own functional
# constraints. The core reset also clears the first flip-flop of the
# core-ready synchronizer on mgmt_clk, whose period would otherwise give
# that arc a looser bound than the core reset's.
set reset_bounds {}
set sdc_file [open $::env(VIEW_SDC)]
foreach line [split [read $sdc_file] "\n"] {
  if {[regexp {^set_max_delay\s+([0-9.]+)\s.*-from \[get_ports (core_rst_n|mgmt_rst_n)\]} $line -> bound port]} {
    dict set reset_bounds $port $bound
  }
}
close $sdc_file
foreach port {core_rst_n mgmt_rst_n} {
  if {![dict exists $reset_bounds $port]} {
    error "$::env(VIEW_SDC) gives no bound for the release of $port"
  }
}
puts "reset bounds: $reset_bounds"
set periods {}
foreach clock {core_clk mgmt_clk} {
  dict set periods $clock [get_property [get_clocks $clock] period]
}

source scripts/derate_model.tcl
set bare $folder/work/${name}_${corner}_bare.lib
file rename -force $model $bare
set counts [derate_model $bare $model $folder/${name}_${corner}_early.lib \
  constraints/grade.tcl $reset_bounds $periods]
puts "model: $counts"
