# ----------------------------------------------------------------------
# spares_used_still_tied.tcl
# Spare-cell case: a listed NOR2 left on its tie net
# ----------------------------------------------------------------------
# expect: spares used cells: [1-9][0-9]* of .*first spare_g[0-9]+_nor2 has every input on a tie net

source [file join [file dirname [info script]] spares_pick.tcl]

# The list takes a cell that the change never wired
set name [spares_pick nor2]
spares_use_list [linsert [spares_used_lines] end [join [list $name NOR2x1_ASAP7_75t_R gate] "\t"]]
