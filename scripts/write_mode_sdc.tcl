# ----------------------------------------------------------------------
# write_mode_sdc.tcl
# Constraints of one mode, resolved on the final layout
# ----------------------------------------------------------------------

read_db $::env(VIEW_DB)

set mode   $::env(VIEW_MODE)
set folder $::env(VIEW_DIR)
set name   [[ord::get_db_block] getName]

# Port budgets are set against the registers' mean clock arrival, which
# the constraints find on the timed layout at the slow corner; the file
# written here holds the result and needs no helper
source scripts/corner_views.tcl
read_corner_views SS
source $platform_dir/setRC.tcl
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc constraints/${name}_$mode.sdc

# The compatible form keeps the transition limits, which the plain one
# leaves out
write_sdc -compatible -digits 4 $folder/${name}_$mode.sdc
