# ----------------------------------------------------------------------
# final.tcl
# Fill, final database, DEF, netlist, extracted timing
# ----------------------------------------------------------------------

set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/reports.tcl

# ======================================================================
# Fill
# ======================================================================

# Plain fillers only, since decap cells carry metal that can break
# spacing to the routed wires. Each threshold flavour has its own, so
# that a gap takes the implant of its neighbours.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

check_placement -verbose
check_macros
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# ======================================================================
# Final views
# ======================================================================

# The DEF is written before extraction, which drops the router's patches
save_stage 9_final
write_def $build_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v

# ======================================================================
# Extracted timing
# ======================================================================

# The constraints are read again on the extracted wires, as sign-off
# reads them, so that port budgets count from the extracted mean arrival
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
source constraints/balloch_txas_func.sdc
stage_reports final
