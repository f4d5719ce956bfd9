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
write_timing_model -library_name ${name}_$corner $folder/${name}_$corner.lib
