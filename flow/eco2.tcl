# ----------------------------------------------------------------------
# eco2.tcl
# Release 2.1 gate change from spare cells
# ----------------------------------------------------------------------

set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/reports.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set report_lines {}

proc note {text} {
  global report_lines
  lappend report_lines $text
  puts $text
}

proc fail {text} {
  error "ECO 2: $text"
}

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "instance $name is not in the layout"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Names without the escapes that the layout keeps
proc plain {name} {
  string map {\\ ""} $name
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ======================================================================
# Reference netlist
# ======================================================================

# Instances of the synthesized netlist as {master {pin net ...}}; a bus
# connection keeps its nets in written order, most significant first
proc read_reference {path} {
  set in [open $path]
  set text [read $in]
  close $in
  set cells [dict create]
  set pattern {\n\s+(\S+)\s+(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)\s*\(((?:\s*\.[A-Za-z0-9_]+\((?:[^()]*)\),?)*)\s*\);}
  foreach {- master name pins} [regexp -all -inline $pattern $text] {
    set name [string trim $name]
    if {[string index $name 0] eq "\\"} {
      set name [string range $name 1 end]
    }
    set connections {}
    foreach {- pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\(([^()]*)\)} $pins] {
      set net [string trim $net]
      if {[string index $net 0] eq "\{"} {
        set net [lmap bit [split [string trim $net "{} "] ","] {string trim $bit}]
      }
      lappend connections $pin $net
    }
    dict set cells $name [list $master $connections]
  }
  return $cells
}

set reference_path $::env(ECO_REFERENCE)
set reference [read_reference $reference_path]
if {[dict size $reference] < 1000} {
  fail "read only [dict size $reference] instances from $reference_path"
}

# Loads and driver of every net of the reference, scalar connections only
set reference_loads [dict create]
set reference_driver [dict create]
dict for {name cell} $reference {
  lassign $cell master connections
  foreach {pin net} $connections {
    if {[llength $net] != 1} continue
    if {$pin in {Y QN Q CON SN GCLK}} {
      dict set reference_driver $net [list $name $pin]
    } else {
      dict lappend reference_loads $net [list $name $pin]
    }
  }
}

proc reference_cell {pattern} {
  global reference
  set found [lsearch -all -inline -glob [dict keys $reference] $pattern]
  if {[llength $found] != 1} {
    fail "the reference netlist holds [llength $found] instances like $pattern"
  }
  return [lindex $found 0]
}

proc reference_pin {name pin} {
  global reference
  lassign [dict get $reference $name] master connections
  if {![dict exists $connections $pin]} {
    fail "reference $name has no pin $pin"
  }
  return [dict get $connections $pin]
}

# The new register, its D on policy read data bit 50 and its output into
# the AND tree over the inverted MAC hits, whose output sets the spoof
# check flip-flop
set policy_ram     u_lookup.u_sram_policy.u_ram
set policy_bit     50
set new_register   [reference_cell {u_lookup.entry_spoof_check_off$*}]
set check_register [reference_cell {u_lookup.check_spoof_pass$*}]
set hit_pattern    {u_lookup.entry_mac_hit\[*\]$*}

set new_master [lindex [dict get $reference $new_register] 0]
if {![string match DFFHQN* $new_master]} {
  fail "reference $new_register is a $new_master, not a plain flip-flop with QN"
}
set read_bus [reference_pin $policy_ram rd_out]
set read_net [lindex $read_bus end-$policy_bit]
if {[reference_pin $new_register D] ne $read_net} {
  fail "reference $new_register/D is not on $policy_ram/rd_out\[$policy_bit\]"
}

set term_net [reference_pin $new_register QN]
set term_loads [expr {[dict exists $reference_loads $term_net] ? [dict get $reference_loads $term_net] : {}}]
if {[llength $term_loads] != 1} {
  fail "reference $new_register/QN has [llength $term_loads] loads, not one"
}

proc reference_is_and {name} {
  global reference
  string match AND* [lindex [dict get $reference $name] 0]
}

# Climb single-load AND gates to the tree's top, then gather its leaves
set top [lindex $term_loads 0 0]
if {![reference_is_and $top]} {
  fail "reference $new_register/QN feeds [lindex [dict get $reference $top] 0], not an AND"
}
while 1 {
  set out [reference_pin $top Y]
  set loads [expr {[dict exists $reference_loads $out] ? [dict get $reference_loads $out] : {}}]
  if {[llength $loads] != 1 || ![reference_is_and [lindex $loads 0 0]]} break
  set top [lindex $loads 0 0]
}

proc reference_and_leaves {name} {
  global reference reference_driver
  set leaves {}
  lassign [dict get $reference $name] master connections
  foreach {pin net} $connections {
    if {$pin eq "Y"} continue
    set driver [expr {[dict exists $reference_driver $net] ? [dict get $reference_driver $net] : {}}]
    if {[llength $driver] && [reference_is_and [lindex $driver 0]]} {
      lappend leaves {*}[reference_and_leaves [lindex $driver 0]]
    } else {
      lappend leaves [expr {[llength $driver] ? [join $driver /] : "$net undriven"}]
    }
  }
  return $leaves
}

set leaves [lsort [reference_and_leaves $top]]
set hits [lsort [lmap leaf $leaves {
  if {![string match $hit_pattern/QN $leaf]} continue
  set leaf
}]]
set expected [lsort [concat $hits [list $new_register/QN]]]
if {[llength $hits] != 8 || $leaves ne $expected} {
  fail "reference AND tree under [lindex $term_loads 0 0] has leaves {$leaves}, not the 8 inverted hits and $new_register/QN"
}

# The tree's output must reach the spoof check flip-flop's D
set frontier [list [reference_pin $top Y]]
set reached 0
for {set level 0} {$level < 4 && !$reached} {incr level} {
  set next {}
  foreach net $frontier {
    if {![dict exists $reference_loads $net]} continue
    foreach load [dict get $reference_loads $net] {
      lassign $load name pin
      if {$name eq $check_register && $pin eq "D"} {
        set reached 1
      }
      if {[dict exists [lindex [dict get $reference $name] 1] Y]} {
        lappend next [reference_pin $name Y]
      }
    }
  }
  set frontier $next
}
if {!$reached} {
  fail "reference AND tree at $top does not reach $check_register/D within four gates"
}

note "Reference netlist $reference_path"
note "  new register      $new_register ($new_master), D on $policy_ram/rd_out\[$policy_bit\] ($read_net)"
note "  its term          QN ANDed with the 8 inverted MAC hits (AND tree at $top), into $check_register/D"
note ""

# ======================================================================
# Released layout
# ======================================================================

# In the layout the way OR reaches the spoof check flip-flop as the AND
# of the inverted hits, through buffers, at one input of the select in
# front of it. The change cuts that input and puts a spare AND2 of the
# tree's output and the new flip-flop's QN in between.
set check_inst [find_inst $check_register]
set select_iterm [net_driver_iterm [pin_net $check_inst D]]
if {$select_iterm eq "NULL"} {
  fail "[$check_inst getName]/D has no driver"
}
set select_inst [$select_iterm getInst]
if {![string match OAI22* [[$select_inst getMaster] getName]]} {
  fail "[$check_inst getName]/D is driven by [[$select_inst getMaster] getName], not the OAI22 select"
}

# Leaves of the non-inverting cone behind a net: buffers and ANDs
proc layout_and_leaves {net} {
  set driver [net_driver_iterm $net]
  if {$driver eq "NULL"} {
    return [list "[$net getName] undriven"]
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|AND)} $master]} {
    return [list [iterm_name $driver]]
  }
  set leaves {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lappend leaves {*}[layout_and_leaves [$iterm getNet]]
  }
  return $leaves
}

set layout_hits [lsort [lmap hit $hits {plain $hit}]]
set select_pin NULL
foreach iterm [$select_inst getITerms] {
  if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
  if {[lsort [lmap leaf [layout_and_leaves [$iterm getNet]] {plain $leaf}]] eq $layout_hits} {
    if {$select_pin ne "NULL"} {
      fail "two inputs of [$select_inst getName] carry the hit tree"
    }
    set select_pin $iterm
  }
}
if {$select_pin eq "NULL"} {
  fail "no input of [$select_inst getName] carries the AND of the 8 inverted hits"
}
set read_iterm [[find_inst $policy_ram] findITerm "rd_out\[$policy_bit\]"]
set read_layout_net [$read_iterm getNet]
if {$read_layout_net eq "NULL"} {
  fail "$policy_ram/rd_out\[$policy_bit\] has no net in the layout"
}
if {[llength [$read_layout_net getITerms]] != 1} {
  fail "$policy_ram/rd_out\[$policy_bit\] already has loads in the layout"
}

note "Released layout"
note "  select            [$select_inst getName] ([[$select_inst getMaster] getName]) in front of [$check_inst getName]/D"
note "  hit tree input    [iterm_name $select_pin]"
note "  read data         $policy_ram/rd_out\[$policy_bit\] on [$read_layout_net getName], no load"
note ""

# ======================================================================
# Layers of the change
# ======================================================================

# The changed nets are routed on the signal layers of ECO_LAYERS. A net
# that loses a pin loses its old wires too, so such a net is cut only
# where those lie within the same layers, and no other layer changes.
set layer_range [expr {[info exists ::env(ECO_LAYERS)] && $::env(ECO_LAYERS) ne "" ? $::env(ECO_LAYERS) : "M2-M7"}]
if {![regexp {^M([0-9])-M([0-9])$} $layer_range -> bottom_level top_level]} {
  fail "ECO_LAYERS must read Mi-Mj, not $layer_range"
}

# Highest metal of a net's wires, 1 for a net without wires
proc wire_top {net} {
  set wire [$net getWire]
  set top 1
  if {$wire eq "NULL"} {
    return $top
  }
  set walker [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[regexp {^M([0-9])$} [$layer getName] -> level]} {
      set top [expr {max($top, $level)}]
    }
  }
  return $top
}

proc in_range {net} {
  global top_level
  expr {[wire_top $net] <= $top_level}
}
note "Changed nets route on $layer_range and must lie there before the change"

# ======================================================================
# Cut and spare group
# ======================================================================

# The AND2 can go in at any net of the cone behind the select's input,
# since the inverted term may join the AND of the inverted hits anywhere.
# A candidate has one load, a buffer for driver, so that it can drive
# the longer wire, and its wires in range. It is cut at its load pin.
proc cut_candidates {load_pin} {
  set net [$load_pin getNet]
  set driver [net_driver_iterm $net]
  if {$driver eq "NULL"} {
    fail "[$net getName] on the hit path has no driver"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set found {}
  if {[llength [$net getITerms]] == 2 && [string match BUF* $master] && [in_range $net]} {
    lappend found [list $load_pin $driver]
  }
  if {[regexp {^(BUF|AND)} $master]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend found {*}[cut_candidates $iterm]
      }
    }
  }
  return $found
}

set cuts [cut_candidates $select_pin]
if {![llength $cuts]} {
  fail "no buffered net behind [iterm_name $select_pin] lies within $layer_range"
}

# The flip-flop and the AND2 come from one group: the pair of group and
# cut with the least wire from the read data pin to the flip-flop, from
# the flip-flop to the AND2, and from the cut net's driver through the
# AND2 to its load
set read_point [pin_centre $read_iterm]
set candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_g([0-9]+)_flop$} [$inst getName] -> group]} continue
  set gate [$block findInst spare_g${group}_and2]
  if {$gate eq "NULL"} continue
  set flop_point [inst_centre $inst]
  set gate_point [inst_centre $gate]
  set read_wire [distance $read_point $flop_point]
  set term_wire [distance $flop_point $gate_point]
  foreach cut $cuts {
    lassign $cut load driver
    set tree_wire [expr {[distance [pin_centre $driver] $gate_point] + [distance $gate_point [pin_centre $load]]}]
    lappend candidates [list [expr {$read_wire + $term_wire + $tree_wire}] $group [iterm_name $load] \
      $read_wire $term_wire $tree_wire $load]
  }
}
set candidates [lsort -integer -index 0 $candidates]
if {![llength $candidates]} {
  fail "the layout holds no spare group"
}
note "Spare groups and cuts by Manhattan wire (um): total, read data to flip-flop, flip-flop to AND2, cut net through AND2"
foreach candidate [lrange $candidates 0 5] {
  lassign $candidate total group pin read_wire term_wire tree_wire
  note [format "  spare_g%-3s %-28s %8.1f %8.1f %8.1f %8.1f" $group $pin [um $total] [um $read_wire] [um $term_wire] [um $tree_wire]]
}
set group    [lindex $candidates 0 1]
set cut_iterm [lindex $candidates 0 6]
set cut_net  [$cut_iterm getNet]
set spare_flop [find_inst spare_g${group}_flop]
set spare_gate [find_inst spare_g${group}_and2]
set tie_net    [$block findNet spare_g${group}_low]
if {![in_range $tie_net]} {
  fail "spare_g${group}_low has wires above $layer_range"
}
note "  taken             spare_g$group, cut at [iterm_name $cut_iterm] on [$cut_net getName]"
note ""

# ======================================================================
# Clock leaf, scan enable and chain link
# ======================================================================

# The entry stage's registers are clocked ungated from core_clk. The
# flip-flop joins the nearest leaf net whose path to the clock port
# passes no clock gate.
proc ungated_core_leaf {net} {
  set port_net [[[ord::get_db_block] findBTerm core_clk] getNet]
  for {set level 0} {$level < 32} {incr level} {
    if {$net eq $port_net} {
      return 1
    }
    set driver [net_driver_iterm $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|CKINV|INV)} $master]} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set flop_point [inst_centre $spare_flop]
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_core_clk [$net getName]]} continue
  set nearest Inf
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set nearest [expr {min($nearest, [distance $flop_point [pin_centre $iterm]])}]
  }
  if {$nearest < Inf && [ungated_core_leaf $net]} {
    lappend leaves [list $nearest $net]
  }
}
if {![llength $leaves]} {
  fail "no ungated core_clk leaf net found"
}
lassign [lindex [lsort -real -index 0 $leaves] 0] nearest leaf_net
set leaf_sinks [expr {[llength [$leaf_net getITerms]] - 1}]
note [format "Clock leaf          %s, %d sinks, nearest sink %.1f um away" \
  [$leaf_net getName] $leaf_sinks [um $nearest]]

# Scan enable from the nearest SE pin of a function flip-flop, and the
# chain link A -> B on core_clk's chains where the flip-flop adds the
# least wire between them
set best_enable {}
set best_link {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set data   [$inst findITerm SI]
  if {[$enable getNet] eq "NULL" || [$data getNet] eq "NULL"} continue
  set point [inst_centre $inst]
  set away [distance $flop_point $point]
  if {![llength $best_enable] || $away < [lindex $best_enable 0]} {
    set best_enable [list $away [$enable getNet] [$inst getName]]
  }

  set previous [net_driver_iterm [$data getNet]]
  if {$previous eq "NULL" || ![string match SDFH* [[[$previous getInst] getMaster] getName]]} continue
  if {[string match spare_* [[$previous getInst] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || ![string match *core_clk [$clock getName]]} continue
  set added [expr {[distance [inst_centre [$previous getInst]] $flop_point] + $away \
                   - [distance [inst_centre [$previous getInst]] $point]}]
  if {(![llength $best_link] || $added < [lindex $best_link 0]) && [in_range [$data getNet]]} {
    set best_link [list $added [$previous getInst] $inst]
  }
}
if {![llength $best_enable] || ![llength $best_link]} {
  fail "no scan enable net or chain link lies within $layer_range"
}
lassign $best_enable - enable_net enable_owner
lassign $best_link link_added link_from link_to
note [format "Scan enable         %s, from the SE pin of %s" [$enable_net getName] $enable_owner]
note [format "Chain link          %s -> %s, %.1f um added" [$link_from getName] [$link_to getName] [um $link_added]]
note ""

# ======================================================================
# Connections
# ======================================================================

set chain_net [pin_net $link_to SI]
set changed [dict create]
foreach net [list $read_layout_net $cut_net $leaf_net $enable_net $chain_net $tie_net] {
  dict set changed [$net getName] 1
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  note [format "  %-30s %-34s -> %s" "[$inst getName]/$pin" \
    [expr {$old eq "NULL" ? "open" : [$old getName]}] [$net getName]]
}

set term_layout_net [odb::dbNet_create $block eco2_spoof_check_off_n]
set miss_net        [odb::dbNet_create $block eco2_no_hit_and_check]
dict set changed [$term_layout_net getName] 1
dict set changed [$miss_net getName] 1

# The used cells join the function, and the tie net is edited, so none
# of them stays dont_touch
foreach inst [list $spare_flop $spare_gate] {
  $inst setDoNotTouch 0
}
$tie_net setDoNotTouch 0

note "Pins moved"
move_pin $spare_flop D   $read_layout_net
move_pin $spare_flop CLK $leaf_net
move_pin $spare_flop SE  $enable_net
move_pin $spare_flop SI  $chain_net
move_pin $spare_flop QN  $term_layout_net
move_pin $link_to    SI  $term_layout_net
move_pin $spare_gate A   $cut_net
move_pin $spare_gate B   $term_layout_net
move_pin $spare_gate Y   $miss_net
move_pin [$cut_iterm getInst] [[$cut_iterm getMTerm] getName] $miss_net
note ""

$tie_net setDoNotTouch 1

# ======================================================================
# Wires of the changed nets
# ======================================================================

# A net that lost a pin loses its wires and is routed again by the next
# stage. The clock leaf and the scan enable net only gain a pin, so they
# keep their wires and the router adds the branch to it. Every other net
# keeps its wires.
set grown [list [$leaf_net getName] [$enable_net getName]]
set changed_names [lsort [dict keys $changed]]
foreach name $changed_names {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL" && $name ni $grown} {
    odb::dbWire_destroy $wire
  }
}
note "Nets whose pins change: [llength $changed_names]"
foreach name $changed_names {
  note "  $name"
}

# ======================================================================
# Records for the next stages and the checks
# ======================================================================

set out [open $build_dir/changed_nets.txt w]
puts $out [join $changed_names "\n"]
close $out

set out [open $build_dir/spares_used.tsv w]
puts $out "# Generated by flow/eco2.tcl from the reference netlist. Do not edit."
puts $out [join {#instance master function} "\t"]
puts $out [join [list [$spare_flop getName] [[$spare_flop getMaster] getName] "register $new_register"] "\t"]
puts $out [join [list [$spare_gate getName] [[$spare_gate getMaster] getName] "gate: inverted hits AND NOT spoof_check_off, into [iterm_name $cut_iterm]"] "\t"]
close $out

# Scan chains of release 2.0 with the flip-flop after its link
set in [open $::env(ECO_CHAINS)]
set lines [split [string trimright [read $in] "\n"] "\n"]
close $in
set chains [dict create]
foreach line [lrange $lines 1 end] {
  lassign [split $line "\t"] chain position name
  dict lappend chains $chain $name
}
set placed 0
set out [open $build_dir/scan_chains.tsv w]
puts $out [lindex $lines 0]
foreach chain [lsort -integer [dict keys $chains]] {
  set members {}
  foreach name [dict get $chains $chain] {
    lappend members $name
    set next [lindex [dict get $chains $chain] [llength $members]]
    if {[plain $name] eq [plain [$link_from getName]] && [plain $next] eq [plain [$link_to getName]]} {
      lappend members [$spare_flop getName]
      incr placed
    }
  }
  set position 0
  foreach name $members {
    puts $out [join [list $chain $position $name] "\t"]
    incr position
  }
}
close $out
if {$placed != 1} {
  fail "the link [$link_from getName] -> [$link_to getName] is not in $::env(ECO_CHAINS)"
}

save_stage 1_patch

set out [open $build_dir/reports/eco2_patch.txt w]
puts $out [join $report_lines "\n"]
close $out
