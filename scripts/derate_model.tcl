# ----------------------------------------------------------------------
# derate_model.tcl
# Grade derates and reset bounds written into a timing model
# ----------------------------------------------------------------------

# The model writer applies no set_timing_derate, so its arcs are those of
# the bare corner. This rewrites a model into a late file (the corner's
# view, for setup, read as -max) and an early file (read as -min). With
# late and early cell derates l and e from the grade script, and the
# model's own clock tree latency L of the related clock:
#
#   delay arcs           late file l * d, early file e * d
#   setup constraints    l * c + (l - e) * L_max
#   hold constraints     e * c + (l - e) * L_max
#   clock tree paths     max path l * d, min path e * d
#
# A constraint is the data path less the capture clock's latency plus
# the register's own setup or hold time. Derating the two paths apart
# gives the forms above, less a term of (l - 1) times the setup time and
# (1 - e) times the hold time, which is left out (at most 1 ps); the
# longest latency makes each form the tighter. The net derates are
# smaller than the cell derates, and no port arc passes an SRAM, so the
# cell derates serve for the whole path.
#
# A reset port's setup arcs against a clock longer than its
# set_max_delay bound are also shortened by the difference, since the
# model keeps no set_max_delay.

proc grade_cell_derates {grade_script} {
  set file [open $grade_script]
  set text [read $file]
  close $file
  foreach side {late early} {
    if {![regexp -line "^set_timing_derate -$side +(\[0-9.\]+) -cell_delay\\s*$" $text -> value]} {
      error "no global -$side -cell_delay derate in $grade_script"
    }
    dict set derates $side $value
  }
  return $derates
}

# Largest value of each clock's max_clock_tree_path arcs
proc clock_tree_latencies {lines} {
  set latencies {}
  set pin ""
  set type ""
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
    } elseif {$type eq "max_clock_tree_path" && [regexp {^\s*(?:values\()?"([-0-9.,eE ]+)"} $line -> body]} {
      foreach value [split $body ,] {
        if {![dict exists $latencies $pin] || $value > [dict get $latencies $pin]} {
          dict set latencies $pin [string trim $value]
        }
      }
    }
  }
  return $latencies
}

proc derate_model {model late_file early_file grade_script reset_bounds periods} {
  set derates [grade_cell_derates $grade_script]
  set late  [dict get $derates late]
  set early [dict get $derates early]

  set file [open $model]
  set lines [split [read $file] \n]
  close $file
  set latencies [clock_tree_latencies $lines]

  set late_lines  {}
  set early_lines {}
  set counts {delay 0 setup 0 hold 0 tree 0 reset 0}
  set pin ""
  set related ""
  set type ""
  foreach line $lines {
    set late_line  $line
    set early_line $line
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set type ""
      set related ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
      switch -glob $type {
        combinational - rising_edge - falling_edge {dict incr counts delay}
        setup_*            {dict incr counts setup}
        hold_*             {dict incr counts hold}
        *_clock_tree_path  {dict incr counts tree}
      }
    } elseif {[regexp {^(\s*(?:values\()?)"([-0-9.,eE ]+)"(.*)$} $line -> head body tail]} {
      set values [lmap value [split $body ,] {string trim $value}]
      set late_values  $values
      set early_values $values
      switch -glob $type {
        combinational - rising_edge - falling_edge {
          set late_values  [lmap value $values {expr {$late * $value}}]
          set early_values [lmap value $values {expr {$early * $value}}]
        }
        max_clock_tree_path {
          set late_values  [lmap value $values {expr {$late * $value}}]
          set early_values $late_values
        }
        min_clock_tree_path {
          set late_values  [lmap value $values {expr {$early * $value}}]
          set early_values $late_values
        }
        setup_* - hold_* {
          if {![dict exists $latencies $related]} {
            error "no clock tree latency for $related in $model"
          }
          set latency [dict get $latencies $related]
          set factor [expr {[string match setup_* $type] ? $late : $early}]
          set shift 0.0
          if {[string match setup_* $type] && [dict exists $reset_bounds $pin]} {
            set shift [expr {max(0.0, [dict get $periods $related] - [dict get $reset_bounds $pin])}]
          }
          set late_values [lmap value $values {
            expr {$factor * $value + ($late - $early) * $latency + $shift}
          }]
          set early_values $late_values
        }
      }
      set late_line  "$head\"[join [lmap value $late_values {format %.2f $value}] ,]\"$tail"
      set early_line "$head\"[join [lmap value $early_values {format %.2f $value}] ,]\"$tail"
    }
    if {[regexp {^(\s*library\s*\(\s*)"?([^")]+)"?(\s*\).*)$} $line -> head name tail]} {
      set early_line "$head${name}_early$tail"
    }
    if {[regexp {^\s*timing_type\s*:\s*setup_} $line] && [dict exists $reset_bounds $pin]
        && [dict get $periods $related] > [dict get $reset_bounds $pin]} {
      dict incr counts reset
    }
    lappend late_lines  $late_line
    lappend early_lines $early_line
  }

  foreach {path content} [list $late_file $late_lines $early_file $early_lines] {
    set file [open $path w]
    puts -nonewline $file [join $content \n]
    close $file
  }
  return [list late $late early $early {*}$counts]
}
