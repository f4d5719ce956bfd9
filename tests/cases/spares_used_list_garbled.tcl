# ----------------------------------------------------------------------
# spares_used_list_garbled.tcl
# Spare-cell case: a used-list line with spaces for tabs
# ----------------------------------------------------------------------
# expect: spares used list: .* [1-9][0-9]* faults, first line [0-9]+ unparsed

source [file join [file dirname [info script]] spares_pick.tcl]

spares_use_list [linsert [spares_used_lines] end "[spares_pick or2]  OR2x2_ASAP7_75t_R  gate"]
