# ----------------------------------------------------------------------
# grade.tcl
# Long-life grade derates and transition limits
# ----------------------------------------------------------------------

# ======================================================================
# Derates
# ======================================================================

# Cells: 5% on-chip variation and 4% aging on the late side
set_timing_derate -late  1.092 -cell_delay
set_timing_derate -early 0.950 -cell_delay

# Nets
set_timing_derate -late  1.050 -net_delay
set_timing_derate -early 0.950 -net_delay

# The fakeram macros have a typical view only. A derate on a library
# cell replaces the global one, so aging is included again here.
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeram7_128x64} {
  set_timing_derate -late  1.144 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -early 0.900 -cell_delay [get_lib_cells */$macro]
}

# ======================================================================
# Transition limits
# ======================================================================

set_max_transition 80              [current_design]
set_max_transition 50 -clock_path  [all_clocks]
