# ----------------------------------------------------------------------
# eco2_final.tcl
# New wires into the patched layout, final views
# ----------------------------------------------------------------------

set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/reports.tcl

set block [ord::get_db_block]
set tech  [[$block getDataBase] getTech]

set in [open $build_dir/changed_nets.txt]
set changed [split [string trim [read $in]] "\n"]
close $in

# Entries of a DEF's NETS section by net name, each from its "- name"
# line to its closing semicolon
proc def_net_entries {path} {
  set in [open $path]
  set text [read $in]
  close $in
  set start [string first "\nNETS " $text]
  set stop  [string first "\nEND NETS" $text $start]
  if {$start < 0 || $stop < 0} {
    error "$path has no NETS section"
  }
  set body [string range $text [string first "\n" $text [expr {$start + 1}]] $stop]
  set entries [dict create]
  foreach chunk [lrange [split [string map [list "\n    - " "\x01"] $body] "\x01"] 1 end] {
    dict set entries [lindex [split $chunk " "] 0] "    - $chunk"
  }
  return $entries
}

# Everything of a DEF but its NETS section
proc def_outside_nets {path} {
  set in [open $path]
  set text [read $in]
  close $in
  set start [string first "\nNETS " $text]
  set stop  [string first "\nEND NETS" $text $start]
  list [string range $text 0 $start] [string range $text $stop end]
}

# ======================================================================
# New wires
# ======================================================================

# The routing of a DEF entry is written into the net's wire path by path,
# as the DEF reader would: a layer opens a path, TAPER keeps it at the
# default width on a net with a rule, points and RECT patches follow, and
# a via name moves the path to the via's other layer
proc encode_routes {net entry} {
  global block tech
  set at [string first "+ ROUTED" $entry]
  if {$at < 0} {
    error "[$net getName] is not routed in the scratch layout"
  }
  set tokens [regexp -all -inline {\S+} [string range $entry [expr {$at + 8}] end]]
  set rule [$net getNonDefaultRule]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set x 0
  set y 0
  set new_path 1
  set count [llength $tokens]
  for {set i 0} {$i < $count} {} {
    set token [lindex $tokens $i]
    if {$new_path} {
      set layer [$tech findLayer $token]
      if {$layer eq "NULL"} {
        error "[$net getName]: no layer $token"
      }
      incr i
      set taper [expr {[lindex $tokens $i] eq "TAPER"}]
      incr i $taper
      set layer_rule [expr {$rule ne "NULL" && !$taper ? [$rule getLayerRule $layer] : "NULL"}]
      if {$layer_rule ne "NULL"} {
        $encoder newPath $layer ROUTED $layer_rule
      } else {
        $encoder newPath $layer ROUTED
      }
      set new_path 0
      continue
    }
    switch -- $token {
      NEW {
        set new_path 1
        incr i
      }
      ( {
        set values {}
        incr i
        while {[lindex $tokens $i] ne ")"} {
          lappend values [lindex $tokens $i]
          incr i
        }
        incr i
        lassign $values point_x point_y extension
        if {$point_x ne "*"} {
          set x $point_x
        }
        if {$point_y ne "*"} {
          set y $point_y
        }
        if {$extension ne ""} {
          $encoder addPoint $x $y $extension
        } else {
          $encoder addPoint $x $y
        }
      }
      RECT {
        if {[lindex $tokens [expr {$i + 1}]] ne "(" || [lindex $tokens [expr {$i + 6}]] ne ")"} {
          error "[$net getName]: unread RECT at token $i"
        }
        $encoder addRect {*}[lrange $tokens [expr {$i + 2}] [expr {$i + 5}]]
        incr i 7
      }
      ";" - "+" {
        break
      }
      default {
        set via [$tech findVia $token]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$block findVia $token]
          if {$via eq "NULL"} {
            error "[$net getName]: unread token $token"
          }
          $encoder addVia $via
        }
        incr i
      }
    }
  }
  $encoder end
}

set routed [def_net_entries $build_dir/2_route.def]
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is missing from the patched layout"
  }

  # A net that only gained a pin kept its wires for the router, which
  # wrote them back with the new branch
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set key [lsearch -inline -exact [dict keys $routed] $name]
  if {$key eq ""} {
    error "changed net $name is not in the scratch layout"
  }
  encode_routes $net [dict get $routed $key]
}

# ======================================================================
# Final views
# ======================================================================

check_placement -verbose
check_supplies
check_constraints $build_dir/reports/final_check_setup.txt

# The DEF is written before extraction, which drops the router's patches
save_stage 9_final
write_def $build_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v

# ======================================================================
# Held wires
# ======================================================================

# Outside the NETS section the DEF must equal release 2.0's, and inside
# it every net that the change did not touch must keep its entry. Each
# changed net is listed with its wire before and after.
set release_def $::env(ECO_RELEASE_DEF)
if {[lindex [def_outside_nets $release_def] 0] ne [lindex [def_outside_nets $build_dir/final.def] 0]
    || [lindex [def_outside_nets $release_def] 1] ne [lindex [def_outside_nets $build_dir/final.def] 1]} {
  error "the DEF differs from $release_def outside its NETS section"
}
set before [def_net_entries $release_def]
set after  [def_net_entries $build_dir/final.def]
set differ {}
dict for {name entry} $after {
  if {$name in $changed} continue
  if {![dict exists $before $name] || [dict get $before $name] ne $entry} {
    lappend differ $name
  }
}
if {[llength $differ] || [dict size $after] != [dict size $before] + 2} {
  error "[llength $differ] untouched nets differ from $release_def, first [lindex $differ 0]"
}

proc wire_um {entry} {
  set length 0
  foreach {- x0 y0 x1 y1} [regexp -all -inline {\( (\d+) (\d+) \) \( (\S+) (\S+) \)} $entry] {
    if {$x1 eq "*"} {
      set x1 $x0
    }
    if {$y1 eq "*"} {
      set y1 $y0
    }
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  expr {$length / double([$::block getDefUnits])}
}

set out [open $build_dir/reports/eco2_nets.txt w]
puts $out [format "%-28s %6s %10s %10s %s" Net Pins "Before um" "After um" Layers]
foreach name $changed {
  set entry [dict get $after $name]
  set layers [lsort -unique [regexp -all -inline {M[0-9]} [string range $entry [string first "+ ROUTED" $entry] end]]]
  set old [expr {[dict exists $before $name] ? [format %.1f [wire_um [dict get $before $name]]] : "new"}]
  puts $out [format "%-28s %6d %10s %10.1f %s" $name [llength [[$block findNet $name] getITerms]] \
    $old [wire_um $entry] [join $layers ,]]
}
puts $out "\n[expr {[dict size $after] - [llength $changed]}] other nets keep their wires, and the DEF outside its NETS section is release 2.0's"
close $out

# ======================================================================
# Extracted timing
# ======================================================================

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
source constraints/balloch_txas_func.sdc
stage_reports final

# A slew, capacitance or fanout miss on a pin of a changed net stops the
# stage, since the change must meet the released limits
set in [open $build_dir/reports/final_design_rules.txt]
set misses {}
foreach line [split [read $in] "\n"] {
  if {![regexp {^(\S+)/\S+\s+.*VIOLATED} $line -> inst]} continue
  foreach name $changed {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[[$iterm getInst] getName] eq $inst} {
        lappend misses [string trim $line]
      }
    }
  }
}
close $in
if {[llength $misses]} {
  error "[llength $misses] design rule misses on the changed nets, first: [lindex $misses 0]"
}

# Paths through the cells that the change took, setup at the slow corner
# and hold at both: into and out of each flip-flop, through each gate
proc path_slack {args} {
  with_output_to_variable text {report_checks {*}$args -digits 1}
  if {![regexp {([-0-9.]+)\s+slack} $text -> slack]} {
    return "none"
  }
  return $slack
}

set out [open $build_dir/reports/eco2_paths.txt w]
puts $out [format "%-32s %10s %10s %10s" Path "Setup SS" "Hold SS" "Hold FF"]
set in [open $build_dir/spares_used.tsv]
foreach line [split [read $in] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set name [lindex [split $line "\t"] 0]
  set inst [$block findInst $name]
  if {[$inst findITerm CLK] ne "NULL"} {
    set specs [list "-to $name/D" [list -to $name/D] "-from $name" [list -from [get_cells $name]]]
  } else {
    set specs [list "-through $name/Y" [list -through $name/Y]]
  }
  foreach {label spec} $specs {
    puts $out [format "%-32s %10s %10s %10s" $label \
      [path_slack {*}$spec -path_delay max -corner slow] \
      [path_slack {*}$spec -path_delay min -corner slow] \
      [path_slack {*}$spec -path_delay min -corner fast]]
  }
}
close $in
close $out
