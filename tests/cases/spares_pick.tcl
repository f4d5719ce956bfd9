# ----------------------------------------------------------------------
# spares_pick.tcl
# Spare cells and used list for the failing cases
# ----------------------------------------------------------------------

# Lines of the used list that the check will read, or the stage's two
# comment lines when no list is given
proc spares_used_lines {} {
  if {![info exists ::env(CHECK_SPARE_USED)] || [string trim $::env(CHECK_SPARE_USED)] eq ""} {
    return [list "# Written by a spare-cell case for the check alone" [join {#instance master function} "\t"]]
  }
  set file [open [string trim $::env(CHECK_SPARE_USED)]]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  return $lines
}

proc spares_used {} {
  lmap line [spares_used_lines] {
    if {[string index $line 0] eq "#"} continue
    lindex [split $line \t] 0
  }
}

# First cell of the role, by group, that the change left spare
proc spares_pick {role} {
  set used [spares_used]
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp "^spare_g(\[0-9\]+)_$role\$" $name -> group] && $name ni $used} {
      lappend groups $group
    }
  }
  if {![llength $groups]} {
    error "no spare $role is left"
  }
  return spare_g[lindex [lsort -integer $groups] 0]_$role
}

proc spares_tie_net {name} {
  regexp {^(spare_g[0-9]+)_} $name -> group
  [ord::get_db_block] findNet ${group}_low
}

# The check reads the case's own list, written beside its log
proc spares_use_list {lines} {
  set path [file join $::env(CHECK_CASE_DIR) [file rootname [file tail $::env(CHECK_CASE)]]_used.tsv]
  set file [open $path w]
  puts $file [join $lines \n]
  close $file
  set ::env(CHECK_SPARE_USED) $path
}
