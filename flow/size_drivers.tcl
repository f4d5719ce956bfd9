# ----------------------------------------------------------------------
# size_drivers.tcl
# Transition repair by sizing ahead of buffering
# ----------------------------------------------------------------------

# Each cell of the kit comes in drives of one function, footprint height
# and threshold flavour, named BASExN_ASAP7_75t_FLAVOUR. A driver whose
# worst pin on the net misses the target is moved up that list to the
# smallest drive that meets it. Where no drive of the list meets it, the
# cell is put back as it was (or, with -keep_best, given the drive that
# came nearest), and the net is left to buffering, since only a buffer
# helps a long wire. Clock nets, tie cells, macros and cells marked
# dont_touch are left alone. The rounds repeat because a larger cell
# loads its own driver more.

proc drive_families {} {
  set families [dict create]
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set name [$master getName]
      if {![regexp {^(.+)x([0-9]+)_ASAP7_75t_(L|R|SL)$} $name -> base drive flavour]} {
        continue
      }
      set lib_cell [get_lib_cells -quiet */$name]
      if {$lib_cell eq "" || [get_property $lib_cell dont_use]} {
        continue
      }
      dict lappend families ${base}_$flavour [list $drive $name]
    }
  }
  dict map {key members} $families {
    lmap member [lsort -integer -index 0 $members] { lindex $member 1 }
  }
}

# Worst transition over the driver and the loads of a net, in ps
proc net_worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc size_drivers {args} {
  array set option {-target 72.0 -rounds 3 -report "" -keep_best 0}
  array set option $args
  set target $option(-target)

  set families [drive_families]
  set family_of [dict create]
  dict for {key members} $families {
    foreach master $members {
      dict set family_of $master $key
    }
  }

  set sized [dict create]
  set left  0
  for {set round 1} {$round <= $option(-rounds)} {incr round} {
    set changed 0
    set left 0
    foreach cell [get_cells *] {
      set master [get_property $cell ref_name]
      if {![dict exists $family_of $master]} continue
      set inst [[ord::get_db_block] findInst [get_full_name $cell]]
      if {[$inst isDoNotTouch]} continue
      set members [dict get $families [dict get $family_of $master]]
      set place [lsearch -exact $members $master]
      if {$place == [llength $members] - 1} continue

      set outputs [get_pins -quiet -of_objects $cell -filter "direction==output"]
      if {[llength $outputs] != 1} continue
      set net [get_nets -quiet -of_objects $outputs]
      if {$net eq "" || [get_property $outputs is_clock]} continue
      set pins [get_pins -quiet -of_objects $net]
      if {[llength $pins] < 2} continue

      set worst [net_worst_slew $pins]
      if {$worst <= $target} continue

      set met 0
      set best $master
      set best_slew $worst
      foreach bigger [lrange $members [expr {$place + 1}] end] {
        replace_cell $cell [get_lib_cells */$bigger]
        set slew [net_worst_slew $pins]
        if {$slew < $best_slew} {
          set best $bigger
          set best_slew $slew
        }
        if {$slew <= $target} {
          set met 1
          break
        }
      }
      if {!$met && $option(-keep_best) && $best ne $master} {
        replace_cell $cell [get_lib_cells */$best]
        set met 1
      }
      if {$met} {
        incr changed
        if {![dict exists $sized [get_full_name $cell]]} {
          dict set sized [get_full_name $cell] $master
        }
      } else {
        replace_cell $cell [get_lib_cells */$master]
        incr left
      }
    }
    puts "size_drivers: round $round sized $changed drivers, left $left nets to buffering"
    if {$changed == 0} break
  }

  if {$option(-report) ne ""} {
    set kinds [dict create]
    dict for {name from} $sized {
      set to [get_property [get_cells $name] ref_name]
      regexp {^(.+)x[0-9]+_} $from -> base
      dict incr kinds $base
    }
    set out [open $option(-report) w]
    puts $out [format "%-24s %8s" "Function" "Sized"]
    foreach base [lsort [dict keys $kinds]] {
      puts $out [format "%-24s %8d" $base [dict get $kinds $base]]
    }
    puts $out [format "%-24s %8d" "all" [dict size $sized]]
    puts $out [format "%-24s %8d" "nets left to buffering" $left]
    close $out
  }
  global sized_drivers
  foreach name [dict keys $sized] {
    set sized_drivers($name) 1
  }
  return [dict size $sized]
}

# ======================================================================
# High-fan-out nets
# ======================================================================

# A net of more than min_fanout loads that still misses the target
# behind its largest driver is split into clusters of about
# cluster_load fF, found by halving the larger side of the loads' box,
# and each cluster gets one strong buffer at its centre. The driver then
# sees only the buffers, which design repair sizes as it needs.
proc split_loads_by_load {loads cluster_load} {
  set total 0.0
  foreach load $loads {
    set total [expr {$total + [lindex $load 3]}]
  }
  if {$total <= $cluster_load || [llength $loads] < 2} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half   [expr {[llength $sorted] / 2}]
  concat [split_loads_by_load [lrange $sorted 0 [expr {$half - 1}]] $cluster_load] \
         [split_loads_by_load [lrange $sorted $half end] $cluster_load]
}

proc split_high_fanout {args} {
  array set option {-target 72.0 -min_fanout 32 -cluster_load 30.0
                    -buffer BUFx12f_ASAP7_75t_R -prefix fanout_tree -report ""}
  array set option $args
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set split 0
  set added 0
  foreach cell [get_cells *] {
    set outputs [get_pins -quiet -of_objects $cell -filter "direction==output"]
    if {[llength $outputs] != 1 || [get_property $outputs is_clock]} continue
    set net [get_nets -quiet -of_objects $outputs]
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $loads] <= $option(-min_fanout)} continue
    set inst [$block findInst [get_full_name $cell]]
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
    if {[net_worst_slew [concat $outputs $loads]] <= $option(-target)} continue

    set entries {}
    foreach pin $loads {
      set iterm [$block findITerm [get_full_name $pin]]
      if {$iterm eq "NULL"} continue
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set cap [get_property [get_property $pin liberty_port] capacitance]
      lappend entries [list $pin $x $y $cap]
    }
    set clusters [split_loads_by_load $entries $option(-cluster_load)]
    if {[llength $clusters] < 2} continue
    foreach cluster $clusters {
      set pins [lmap entry $cluster {lindex $entry 0}]
      set sum_x 0.0
      set sum_y 0.0
      foreach entry $cluster {
        set sum_x [expr {$sum_x + [lindex $entry 1]}]
        set sum_y [expr {$sum_y + [lindex $entry 2]}]
      }
      set x [expr {$sum_x / [llength $cluster] / $dbu}]
      set y [expr {$sum_y / [llength $cluster] / $dbu}]
      insert_buffer -buffer_cell $option(-buffer) -load_pins $pins -location [list $x $y] \
        -buffer_name $option(-prefix) -net_name $option(-prefix)_net
      incr added
    }
    incr split
  }
  puts "split_high_fanout: split $split nets with $added buffers"
  if {$option(-report) ne ""} {
    set out [open $option(-report) a]
    puts $out [format "%-24s %8d" "high-fan-out nets split" $split]
    puts $out [format "%-24s %8d" "their buffers" $added]
    close $out
  }
  return $added
}
