# ----------------------------------------------------------------------
# check_spares.tcl
# Spare-cell groups against their reach and area targets
# ----------------------------------------------------------------------

set failures 0
proc finding {passed text} {
  global failures
  if {$passed} {
    puts "PASS  spares  $text"
  } else {
    puts "FAIL  spares  $text"
    incr failures
  }
}

if {![info exists ::env(CHECK_DB)] || [catch {read_db $::env(CHECK_DB)} message]} {
  finding 0 "layout: cannot read [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : {CHECK_DB, which is not set}}]"
  error "spare-cell check: no layout"
}

# A test case edits the layout here, before the checks
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ======================================================================
# Targets
# ======================================================================

set reach_limit   25.0
set area_limit    3.0
set row_sample    2.0
set channel_width 10.0
set channel_halo  2.0

# Roles of a group and their masters, as the release makes them
set role_masters {
  tie   TIELOx1_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  and2  AND2x2_ASAP7_75t_R
  or2   OR2x2_ASAP7_75t_R
  inv0  INVx1_ASAP7_75t_R
  inv1  INVx1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  buf   BUFx2_ASAP7_75t_R
  flop  SDFHx1_ASAP7_75t_R
}
set tie_pin  L
set flop_pattern {^(DFF|SDF|DHL|DLL)}
set skip_pattern {^(FILLER|DECAP|TAPCELL)}

# The expected count and the used list are read after the case, which
# may change them
set expected_groups ""
if {[info exists ::env(CHECK_SPARE_GROUPS)]} {
  set expected_groups [string trim $::env(CHECK_SPARE_GROUPS)]
}

# Cells that a metal ECO took into use, as its list names them. Without
# a list every spare cell must still be spare.
set used_path ""
if {[info exists ::env(CHECK_SPARE_USED)]} {
  set used_path [string trim $::env(CHECK_SPARE_USED)]
}
set have_list [expr {$used_path ne ""}]
set reach_path ""
if {[info exists ::env(CHECK_SPARE_REACH)]} {
  set reach_path [string trim $::env(CHECK_SPARE_REACH)]
}

# ======================================================================
# Helpers
# ======================================================================

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc first {items} {
  expr {[llength $items] ? ", first [lindex $items 0]" : ""}
}

proc is_supply {mterm} {
  expr {[$mterm getSigType] in {POWER GROUND}}
}

# Points are a flat list {name x y ...} in database units, group
# centres or cells. Returns {distance name} of the nearest to (x, y).
proc nearest {points x y} {
  set best_distance Inf
  set best_name {}
  foreach {name px py} $points {
    set distance [expr {hypot($x - $px, $y - $py)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_name $name
    }
  }
  list $best_distance $best_name
}

# Lines are "instance<tab>master[<tab>anything]" or comments. Returns
# {entries faults}, entries a dict of instance to master, and fails on
# a file that cannot be read.
proc read_used_list {path} {
  if {![file isfile $path]} {
    error "$path does not exist"
  }
  set file [open $path r]
  set text [read $file]
  close $file
  if {[string trim $text] eq ""} {
    error "$path is empty"
  }
  set entries [dict create]
  set faults {}
  set number 0
  foreach line [split [string trimright $text \n] \n] {
    incr number
    if {[string index $line 0] eq "#"} continue
    set fields [split $line \t]
    lassign $fields instance master
    if {[llength $fields] < 2 || ![regexp {^\S+$} $instance] || ![regexp {^\S+$} $master]} {
      lappend faults "line $number unparsed: \"$line\""
    } elseif {[dict exists $entries $instance]} {
      lappend faults "line $number lists $instance again"
    } else {
      dict set entries $instance $master
    }
  }
  list $entries $faults
}

# Driver of a net as {pin ITERM} or {port BTERM}, {} if undriven
proc driver_of {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return {}
}

proc tie_driven {net} {
  lassign [driver_of $net] kind driver
  expr {$kind eq "pin" && [string match TIE* [[[$driver getInst] getMaster] getName]]}
}

# A net from the clock trees: driven by a cell other than a tie, and
# marked as a clock or clocking a function cell
proc clock_net {net} {
  lassign [driver_of $net] kind driver
  if {$kind ne "pin" || [tie_driven $net]} {
    return 0
  }
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match spare_* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}
}

proc net_name {net} {
  expr {$net eq "NULL" ? "no net" : [$net getName]}
}

# ======================================================================
# Inventory
# ======================================================================

set macros {}
set flops  {}
set spares {}
set strays {}
set cell_area  0.0
set spare_area 0.0
set spare_flops 0
set groups [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[regexp $skip_pattern $master_name]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {![string match spare_* $name]} {
    if {[regexp $flop_pattern $master_name]} {
      lappend flops $inst
    }
    continue
  }
  set spare_area [expr {$spare_area + $area}]
  lappend spares $inst
  if {[regexp $flop_pattern $master_name]} {
    incr spare_flops
  }
  if {[regexp {^spare_g([0-9]+)_([a-z0-9]+)$} $name -> group role] && [dict exists $role_masters $role]} {
    dict lappend groups [scan $group %d] $role $inst
  } else {
    lappend strays $name
  }
}
set group_numbers [lsort -integer [dict keys $groups]]
set have_groups [expr {[llength $group_numbers] > 0}]
set no_spares [expr {$have_groups ? "" : ", no spare cells found"}]

# Centre of each group's box
set centres {}
foreach group $group_numbers {
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  dict for {role insts} [dict get $groups $group] {
    foreach inst $insts {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  lappend centres $group [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}

# ======================================================================
# Used cells
# ======================================================================

# Each listed cell must be a spare cell of a group, with the listed
# master. The used flip-flops join the function's.
set used [dict create]
set used_flops {}
set used_groups {}
if {$have_list} {
  set entries {}
  set list_faults {}
  set unread [catch {read_used_list $used_path} result]
  if {!$unread} {
    lassign $result entries list_faults
  }
  dict for {name master} $entries {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend list_faults "$name is not in the layout"
    } elseif {![regexp {^spare_g([0-9]+)_([a-z0-9]+)$} $name -> group role] || ![dict exists $role_masters $role]
              || $inst ni $spares} {
      lappend list_faults "$name is no spare cell"
    } elseif {[[$inst getMaster] getName] ne $master} {
      lappend list_faults "$name is [[$inst getMaster] getName], listed as $master"
    } else {
      dict set used $name $inst
      lappend used_groups [scan $group %d]
      if {[regexp $flop_pattern $master]} {
        lappend used_flops $inst
        lappend flops $inst
      }
    }
  }
  set used_groups [lsort -unique -integer $used_groups]
  if {$unread} {
    finding 0 "used list: [regsub {^couldn't open } $result {cannot open }], so no cell counts as used"
  } else {
    finding [expr {[llength $list_faults] == 0}] \
      "used list: $used_path names [dict size $used] spare cells, [llength $list_faults] faults[first $list_faults]"
  }
}
set left_spares [lmap inst $spares {
  if {[dict exists $used [$inst getName]]} continue
  set inst
}]
set apart [expr {$have_list ? " (used cells apart)" : ""}]

# ======================================================================
# Flip-flop reach
# ======================================================================

set unplaced {}
set beyond {}
set worst_distance -1.0
set worst_flop {}
foreach inst $flops {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
    continue
  }
  lassign [centre $inst] x y
  lassign [nearest $centres $x $y] distance group
  set distance [um $distance]
  if {$distance > $reach_limit} {
    lappend beyond [list $distance [$inst getName] [um $x] [um $y]]
  }
  if {$distance > $worst_distance} {
    set worst_distance $distance
    set worst_flop [format "%s at (%.2f, %.2f), group %s" [$inst getName] [um $x] [um $y] $group]
  }
}
if {!$have_groups || [llength $flops] == [llength $unplaced]} {
  finding 0 "flip-flop reach: [llength $flops] flip-flops, [llength $unplaced] of them unplaced, and [llength $group_numbers] spare groups, nothing to measure"
} else {
  finding [expr {[llength $beyond] == 0 && [llength $unplaced] == 0}] \
    [format "flip-flop reach: worst %.2f um, %s; %d of %d flip-flops beyond %.0f um, %d unplaced%s%s" \
      $worst_distance $worst_flop [llength $beyond] [llength $flops] $reach_limit [llength $unplaced] [first $unplaced] \
      [expr {$have_list ? " (groups as places, used flip-flops with the function's)" : ""}]]
}
foreach miss [lrange [lsort -real -decreasing -index 0 [expr {$have_groups ? $beyond : {}}]] 0 4] {
  puts [format "      spares  %.2f um  %s at (%.2f, %.2f)" {*}$miss]
}

# The reach to the unused spare flip-flops is a figure and never fails.
# Taking a group's flip-flop opens a hole of about one grid pitch in it,
# while the group still serves as a place for gates.
if {$have_list} {
  set free_flops {}
  foreach inst $left_spares {
    if {[regexp $flop_pattern [[$inst getMaster] getName]]} {
      lappend free_flops [$inst getName] {*}[centre $inst]
    }
  }
  set remote {}
  set placed 0
  set worst {}
  foreach inst $flops {
    if {![$inst isPlaced]} continue
    incr placed
    lassign [centre $inst] x y
    lassign [nearest $free_flops $x $y] distance spare
    set miss [list [um $distance] [$inst getName] [um $x] [um $y] $spare]
    if {[lindex $miss 0] > $reach_limit} {
      lappend remote $miss
    }
    if {$worst eq {} || [lindex $miss 0] > [lindex $worst 0]} {
      set worst $miss
    }
  }
  set remote [lsort -real -decreasing -index 0 $remote]
  if {$worst eq {}} {
    set worst_text "nothing placed"
  } else {
    set worst_text [format "worst %.2f um, %s at (%.2f, %.2f), nearest %s" {*}$worst]
  }
  if {$reach_path ne ""} {
    file mkdir [file dirname $reach_path]
    set out [open $reach_path w]
    puts $out "# Generated by scripts/check_spares.tcl from the layout and used list below. Do not edit."
    puts $out "# Layout     $::env(CHECK_DB)"
    puts $out "# Used list  $used_path"
    puts $out [format "# Function flip-flops farther than %.0f um from every unused spare flip-flop, um" $reach_limit]
    puts $out [join {#flip-flop x y distance nearest} "\t"]
    foreach miss $remote {
      lassign $miss distance name x y spare
      puts $out [join [list $name [format %.2f $x] [format %.2f $y] [format %.2f $distance] $spare] "\t"]
    }
    close $out
    set where "listed in $reach_path"
  } else {
    set where "no list file asked for"
  }
  puts [format "FIGURE spares  unused flip-flop reach: %d of %d flip-flops farther than %.0f um from every one of %d unused spare flip-flops, %s; a figure, not a target, %s" \
    [llength $remote] $placed $reach_limit [expr {[llength $free_flops] / 3}] $worst_text $where]
  foreach miss [lrange $remote 0 4] {
    puts [format "      spares  %.2f um  %s at (%.2f, %.2f)" {*}[lrange $miss 0 3]]
  }
}

# ======================================================================
# Area
# ======================================================================

set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 100.0}]
finding [expr {[llength $spares] > 0 && $cell_area > 0 && $share <= $area_limit}] \
  [format "area: spare cells %.1f um2 of %.1f um2 standard-cell area, %.2f%%, limit %.1f%%%s" \
    $spare_area $cell_area $share $area_limit $no_spares]

# ======================================================================
# Row reach
# ======================================================================

# Macros count with a 2 um halo, as the flow keeps groups 2 um off them
set grow [expr {round($channel_halo * $dbu)}]
set macro_boxes [lmap macro $macros {
  set box [$macro getBBox]
  list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
       [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
}]
set channel [expr {round($channel_width * $dbu)}]
set step    [expr {round($row_sample * $dbu)}]

# A sample is in a macro channel where macros stand on both sides of
# it within the channel width, along x or along y. The macros level
# with a row (beside) and those across it (over) are picked once a row.
proc in_channel {beside over x y width} {
  set left  0
  set right 0
  foreach box $beside {
    lassign $box x0 y0 x1 y1
    if {$x0 <= $x && $x - $x1 <= $width} {
      set left 1
    }
    if {$x1 >= $x && $x0 - $x <= $width} {
      set right 1
    }
  }
  if {$left && $right} {
    return 1
  }
  set below 0
  set above 0
  foreach box $over {
    lassign $box x0 y0 x1 y1
    if {$x < $x0 || $x > $x1} continue
    if {$y0 <= $y && $y - $y1 <= $width} {
      set below 1
    }
    if {$y1 >= $y && $y0 - $y <= $width} {
      set above 1
    }
  }
  expr {$below && $above}
}

set rows [$block getRows]
set samples 0
set exempt  0
set far     {}
set worst_row_distance -1.0
set worst_sample {}
foreach row $rows {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set beside {}
  set over {}
  foreach macro $macro_boxes {
    lassign $macro x0 y0 x1 y1
    if {$y0 <= $y && $y <= $y1} {
      lappend beside $macro
    }
    if {$y0 - $y <= $channel && $y - $y1 <= $channel} {
      lappend over $macro
    }
  }
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
    incr samples
    if {[in_channel $beside $over $x $y $channel]} {
      incr exempt
      continue
    }
    lassign [nearest $centres $x $y] distance group
    set distance [um $distance]
    if {$distance > $reach_limit} {
      lappend far [list $distance [um $x] [um $y] [$row getName]]
    }
    if {$distance > $worst_row_distance} {
      set worst_row_distance $distance
      set worst_sample [format "(%.2f, %.2f) on %s, group %s" [um $x] [um $y] [$row getName] $group]
    }
  }
}
if {!$have_groups || [llength $rows] == 0 || $samples == $exempt} {
  finding 0 "row reach: [llength $rows] rows, $samples samples, $exempt in macro channels and [llength $group_numbers] spare groups, nothing to measure"
} else {
  finding [expr {[llength $far] == 0}] \
    [format "row reach: worst %.2f um at %s; %d of %d samples beyond %.0f um, %d in macro channels exempt" \
      $worst_row_distance $worst_sample [llength $far] [expr {$samples - $exempt}] $reach_limit $exempt]
}
foreach miss [lrange [lsort -real -decreasing -index 0 [expr {$have_groups ? $far : {}}]] 0 4] {
  puts [format "      spares  %.2f um  (%.2f, %.2f) on %s" {*}$miss]
}

# ======================================================================
# Groups as made
# ======================================================================

set count_ok [expr {[string is integer -strict $expected_groups] && $expected_groups >= 0}]
if {$count_ok} {
  set expected_text $expected_groups
} elseif {[info exists ::env(CHECK_SPARE_GROUPS)]} {
  set expected_text "a number in CHECK_SPARE_GROUPS, which holds \"$expected_groups\""
} else {
  set expected_text "a number in CHECK_SPARE_GROUPS, which is not set"
}
finding [expr {$count_ok && $have_groups && [llength $group_numbers] == $expected_groups}] \
  "groups: [llength $group_numbers] groups, expected $expected_text[expr {$have_list ? "; [llength $used_groups] with used cells" : ""}]"
finding [expr {$count_ok && $spare_flops == $expected_groups}] \
  "spare flip-flops: $spare_flops, expected [expr {$count_ok ? $expected_groups : {none given}}][expr {$have_list ? "; [llength $used_flops] used, [expr {$spare_flops - [llength $used_flops]}] left" : ""}]"

# One cell of each role with its master
set broken {}
foreach group $group_numbers {
  set cells [dict get $groups $group]
  foreach {role master} $role_masters {
    set insts [expr {[dict exists $cells $role] ? [dict get $cells $role] : {}}]
    if {[llength $insts] != 1} {
      lappend broken "group $group has [llength $insts] $role"
    } elseif {[[[lindex $insts 0] getMaster] getName] ne $master} {
      lappend broken "spare_g${group}_$role is [[[lindex $insts 0] getMaster] getName]"
    }
  }
}
foreach name $strays {
  lappend broken "$name is no role of a group"
}
finding [expr {$have_groups && [llength $broken] == 0}] \
  "contents: [llength $spares] spare cells in [llength $group_numbers] groups,[expr {$have_list ? " [dict size $used] used, [llength $left_spares] left," : ""}] [llength $broken] faults[first $broken]$no_spares"

# Every input of a cell left spare on the group's tie net, which only
# the tie drives
set loose {}
set tie_faults {}
foreach group $group_numbers {
  set low [$block findNet spare_g${group}_low]
  set cells [dict get $groups $group]
  if {$low eq "NULL"} {
    lappend tie_faults "spare_g${group}_low missing"
  } else {
    set drivers {}
    foreach iterm [$low getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" && ![is_supply $mterm]} {
        lappend drivers "[[$iterm getInst] getName]/[$mterm getName]"
      }
    }
    set ports [llength [$low getBTerms]]
    if {$drivers ne [list spare_g${group}_tie/$tie_pin] || $ports} {
      lappend tie_faults "spare_g${group}_low driven by {$drivers} and $ports ports"
    }
  }
  dict for {role insts} $cells {
    foreach inst $insts {
      if {[dict exists $used [$inst getName]]} continue
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [is_supply $mterm]} continue
        if {$low eq "NULL" || [$iterm getNet] ne $low} {
          set net [$iterm getNet]
          lappend loose "[$inst getName]/[$mterm getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        }
      }
    }
  }
}
finding [expr {$have_groups && [llength $loose] == 0 && [llength $tie_faults] == 0}] \
  "tie nets: [llength $loose] spare inputs off their group's tie net$apart, [llength $tie_faults] tie nets not driven by their tie alone[first [concat $loose $tie_faults]]$no_spares"

# Every output open, or alone on its net
set joined {}
set outputs 0
foreach inst $left_spares {
  if {[string match *_tie [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" || [is_supply $mterm]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      lappend joined "[$inst getName]/[$mterm getName] on [$net getName]"
    }
  }
}
finding [expr {$have_groups && [llength $joined] == 0}] \
  "outputs: [llength $joined] of $outputs spare outputs joined to other pins$apart[first $joined]$no_spares"

set loose_cells [lmap inst $spares {
  if {[$inst getPlacementStatus] eq "FIRM"} continue
  list [$inst getName] [$inst getPlacementStatus]
}]
finding [expr {$have_groups && [llength $loose_cells] == 0}] \
  "placement: [llength $loose_cells] of [llength $spares] spare cells not FIRM[first $loose_cells]$no_spares"

# ======================================================================
# Scan chains
# ======================================================================

# A spare flip-flop stays off the chains: scan data and enable on its
# tie net, and its output into no scan input
set chained {}
set spare_flop_count 0
foreach group $group_numbers {
  set cells [dict get $groups $group]
  if {![dict exists $cells flop]} continue
  set low [$block findNet spare_g${group}_low]
  foreach inst [dict get $cells flop] {
    if {[dict exists $used [$inst getName]]} continue
    incr spare_flop_count
    set links {}
    foreach pin {SI SE} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || $low eq "NULL" || [$iterm getNet] ne $low} {
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        lappend links "[$inst getName]/$pin from [expr {$driver eq "NULL" ? "no driver" : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]"
      }
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "SI"} {
          lappend links "[$inst getName] feeds [[$load getInst] getName]/SI"
        }
      }
    }
    if {[llength $links]} {
      lappend chained [lindex $links 0]
    }
  }
}
finding [expr {$spare_flop_count > 0 && [llength $chained] == 0}] \
  "scan: [llength $chained] of $spare_flop_count spare flip-flops on a scan chain$apart[first $chained]$no_spares"

# ======================================================================
# Cells in use
# ======================================================================

# A used cell takes at least one input from the function, leaves none
# floating, and drives other pins. Inputs that the change does not need
# may stay on the tie net. A used flip-flop is clocked from a clock net,
# takes scan data and enable from the chains, and feeds a scan input.
if {$have_list} {
  set idle {}
  set idle_cells 0
  dict for {name inst} $used {
    set faults {}
    regexp {^(spare_g[0-9]+)_} $name -> prefix
    set low [$block findNet ${prefix}_low]
    set driven 0
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[is_supply $mterm]} continue
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "INPUT"} {
        if {[driver_of $net] eq {}} {
          lappend faults "$name/[$mterm getName] on [net_name $net], undriven"
        } elseif {$net ne $low && ![tie_driven $net]} {
          set driven 1
        }
      } elseif {[string match *_tie $name]} {
        set loads [lmap load [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
          set cell [[$load getInst] getName]
          if {$cell eq $name || ([string match spare_* $cell] && ![dict exists $used $cell])} continue
          set cell
        }]
        if {![llength $loads]} {
          lappend faults "$name/[$mterm getName] holds no input outside the cells left spare"
        }
      } elseif {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        lappend faults "$name/[$mterm getName] on [net_name $net], joined to no other pin"
      }
    }
    if {!$driven && ![string match *_tie $name]} {
      set faults [linsert $faults 0 "$name has every input on a tie net"]
    }
    if {$inst in $used_flops} {
      set clock [pin_net $inst CLK]
      if {![clock_net $clock]} {
        lappend faults "$name/CLK on [net_name $clock], not a clock net"
      }
      foreach pin {SE SI} {
        set net [pin_net $inst $pin]
        if {[driver_of $net] eq {} || [tie_driven $net]} {
          lappend faults "$name/$pin on [net_name $net], tied or undriven"
        }
      }
      set chained 0
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {[[$load getMTerm] getName] eq "SI" && [$load getInst] ne $inst} {
            set chained 1
          }
        }
      }
      if {!$chained} {
        lappend faults "$name feeds no scan input"
      }
    }
    if {[llength $faults]} {
      incr idle_cells
      lappend idle {*}$faults
    }
  }
  finding [expr {$idle_cells == 0}] \
    "used cells: $idle_cells of [dict size $used] used spare cells not wired into the function, [llength $idle] faults[first $idle]"
}

# ======================================================================
# Verdict
# ======================================================================

if {$failures} {
  error "spare-cell check: $failures findings failed"
}
puts "spare-cell check: all findings passed"
