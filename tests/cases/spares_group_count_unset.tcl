# ----------------------------------------------------------------------
# spares_group_count_unset.tcl
# Spare-cell case: no expected group count given
# ----------------------------------------------------------------------
# expect: spares groups: [0-9]+ groups, expected a number

unset -nocomplain ::env(CHECK_SPARE_GROUPS)
