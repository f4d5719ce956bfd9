# ----------------------------------------------------------------------
# spares_used_not_listed.tcl
# Spare-cell case: a used cell missing from the used list
# ----------------------------------------------------------------------
# expect: spares tie nets: [1-9][0-9]* spare inputs off
# needs: used list

source [file join [file dirname [info script]] spares_pick.tcl]

# The line of a used gate, or else of the used flip-flop, is lost, as
# for a spare wired by hand
set lines [spares_used_lines]
set dropped [lsearch -regexp $lines {^spare_g[0-9]+_(nand2|nor2|and2|or2|inv0|inv1|aoi22|oai22|buf)\t}]
if {$dropped < 0} {
  set dropped [lsearch -regexp $lines {^spare_g[0-9]+_flop\t}]
}
if {$dropped < 0} {
  error "the used list names no used gate or flip-flop"
}
spares_use_list [lreplace $lines $dropped $dropped]
