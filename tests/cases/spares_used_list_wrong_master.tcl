# ----------------------------------------------------------------------
# spares_used_list_wrong_master.tcl
# Spare-cell case: a used-list line with another master
# ----------------------------------------------------------------------
# expect: spares used list: .* [1-9][0-9]* faults, first spare_g[0-9]+_inv0 is INVx1_ASAP7_75t_R, listed as BUFx2_ASAP7_75t_R

source [file join [file dirname [info script]] spares_pick.tcl]

spares_use_list [linsert [spares_used_lines] end [join [list [spares_pick inv0] BUFx2_ASAP7_75t_R gate] "\t"]]
