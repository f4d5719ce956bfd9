# ----------------------------------------------------------------------
# spares_used_list_missing.tcl
# Spare-cell case: the used list is not there
# ----------------------------------------------------------------------
# expect: spares used list: [^ ]+ does not exist, so no cell counts as used

set ::env(CHECK_SPARE_USED) [file join $::env(CHECK_CASE_DIR) no_such_list.tsv]
file delete $::env(CHECK_SPARE_USED)
