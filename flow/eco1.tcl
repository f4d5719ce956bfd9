# ----------------------------------------------------------------------
# eco1.tcl
# Release 1.1 gate change on the routed 1.0 layout
# ----------------------------------------------------------------------

set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/reports.tcl
source $::env(PNR_HOOKS)

set block [ord::get_db_block]

# Master and location of every instance
proc cell_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $snapshot
}

# Length and box of every routed signal net
proc wire_snapshot {} {
  set snapshot {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set snapshot [$net getName] none
    } else {
      set box [$wire getBBox]
      dict set snapshot [$net getName] [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $snapshot
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: instance $name is not in the layout"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

# The instance that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "ECO: net [$net getName] has no driver"
}

set original_cells [cell_snapshot]
set original_wires [wire_snapshot]

# ======================================================================
# Gate change
# ======================================================================

# In the reference netlist a way's hit is loaded only when the frame's SA
# has bit 40 clear. Each hit flip-flop of the layout takes its next state
# from a gate with a load product, which holds fetch_valid and the
# compare, and a hold product, which holds not fetch_valid and the flop's
# own value. Feeding the load product fetch_valid AND NOT SA[40] in place
# of fetch_valid makes the flop load 0 for a group SA and hold as before
# when no lookup was read. The SA flip-flops have only QN, which is NOT
# SA[40] itself, so one AND2 a pair of ways is the whole change, off the
# compare's path.
set mac_ways  8
set sa_bits   48
set eco_gate  AND2x2_ASAP7_75t_R
set gate_master [[ord::get_db] findMaster $eco_gate]
if {$gate_master eq "NULL"} {
  error "ECO: no master $eco_gate"
}

# Nets that carry fetch_valid itself: its flip-flop has only QN, and
# buffers and inverters fan it out
set valid_flop [find_inst {u_lookup.fetch_valid$_SDFF_PP0_}]
set valid_nets {}
set frontier [list [list [pin_net $valid_flop QN] 0]]
while {[llength $frontier]} {
  set next_frontier {}
  foreach entry $frontier {
    lassign $entry net positive
    if {$positive} {
      dict set valid_nets [$net getName] $net
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        lappend next_frontier [list [pin_net [$iterm getInst] Y] $positive]
      } elseif {[string match INV* $master]} {
        lappend next_frontier [list [pin_net [$iterm getInst] Y] [expr {!$positive}]]
      }
    }
  }
  set frontier $next_frontier
}

# Where fetch_valid enters each way's load term, read from release 1.0's
# layout: an A pin of the AO32 that drives the hit flip-flop, and for
# way 4 the AND3 in front of its AO21. Each pin must carry fetch_valid,
# and a gate in front of the flip-flop's gate must feed nothing else.
set load_pins {
  0 {_66110_ A1}
  1 {_66188_ A1}
  2 {_66266_ A1}
  3 {_66345_ A1}
  4 {_66430_ A}
  5 {_66507_ A1}
  6 {_66589_ A1}
  7 {_66666_ A1}
}
dict for {way entry} $load_pins {
  lassign $entry name pin
  set gate [find_inst $name]
  set hit_flop [find_inst [format {u_lookup.entry_mac_hit[%d]$_DFFE_PP_} $way]]
  set next [net_driver [pin_net $hit_flop D]]
  if {$gate ne $next} {
    set sinks [lmap iterm [[pin_net $gate Y] getITerms] {
      if {![$iterm isInputSignal]} continue
      $iterm getInst
    }]
    if {$sinks ne [list $next]} {
      error "ECO: $name does not feed way $way's next-state gate alone"
    }
  }
  if {![dict exists $valid_nets [[pin_net $gate $pin] getName]]} {
    error "ECO: $name/$pin does not carry fetch_valid"
  }
}

global_route -start_incremental

set new_insts {}
set rewired {}
for {set pair 0} {$pair < $mac_ways / 2} {incr pair} {
  set sa_flop [find_inst [format {u_lookup.fetch_mac_sa[%d]$_DFF_P_} [expr {$pair * $sa_bits + 40}]]]
  set sa_group_n [pin_net $sa_flop QN]
  set loads [lmap way [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    lassign [dict get $load_pins $way] name pin
    list [find_inst $name] $pin
  }]
  lassign [lindex $loads 0] first first_pin
  set valid_net [pin_net $first $first_pin]

  # New gate where its pins are
  set xs {}
  set ys {}
  foreach inst [concat [lmap load $loads {lindex $load 0}] [list $sa_flop [net_driver $valid_net]]] {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]

  set name "eco1_group_load_$pair"
  set gate [odb::dbInst_create $block $gate_master $name]
  set gated [odb::dbNet_create $block "eco1_group_load_${pair}_net"]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $valid_net
  [$gate findITerm B] connect $sa_group_n
  [$gate findITerm Y] connect $gated

  # The old wires of every net whose pins change are taken up below
  set changed [list $valid_net $sa_group_n]
  foreach load $loads {
    lassign $load inst pin
    set iterm [$inst findITerm $pin]
    lappend changed [$iterm getNet]
    $iterm disconnect
    $iterm connect $gated
  }
  foreach net $changed {
    dict set rewired [$net getName] $net
  }
  lappend new_insts $gate
  puts "ECO: $name ($eco_gate) drives [join [lmap load $loads {join $load /}] {, }]"
}

global_connect

# ======================================================================
# Legalization with every other cell locked
# ======================================================================

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ======================================================================
# Routing of the changed nets
# ======================================================================

# Only the nets whose pins changed lose their wires; the router then
# routes them again and mends what they meet
set touched $rewired
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set drc_report $build_dir/reports/eco1_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set markers [regexp -all {violation type} [read [set file [open $drc_report]]]]
close $file
if {$markers > 0} {
  error "$markers routing violations after the ECO, see $drc_report"
}

check_placement -verbose
check_macros
check_antennas -report_file $build_dir/reports/eco1_antenna.txt
report_held_layers $build_dir/reports/eco1_trunk_layers.txt

# Written before extraction, which drops the router's patches
save_stage 1_patch

# ======================================================================
# Record
# ======================================================================

set current_cells [cell_snapshot]
set current_wires [wire_snapshot]

set added   {}
set resized {}
set moved   {}
dict for {name entry} $current_cells {
  if {![dict exists $original_cells $name]} {
    lappend added "$name [lindex $entry 0]"
  } elseif {[lindex [dict get $original_cells $name] 0] ne [lindex $entry 0]} {
    lappend resized "$name [lindex [dict get $original_cells $name] 0] -> [lindex $entry 0]"
  } elseif {[dict get $original_cells $name] ne $entry} {
    lappend moved $name
  }
}
set removed [lmap name [dict keys $original_cells] {
  if {[dict exists $current_cells $name]} continue
  set name
}]

# A net counts as routed again when its wire's length or box changed,
# which misses a rerouted net of equal length and box
set rerouted {}
dict for {name entry} $current_wires {
  if {![dict exists $original_wires $name] || [dict get $original_wires $name] ne $entry} {
    lappend rerouted $name
  }
}
set neighbours [lmap name $rerouted {
  if {[dict exists $touched $name]} continue
  set name
}]

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
source constraints/balloch_txas_func.sdc

set report [open $build_dir/reports/eco1.txt w]
puts $report [format "%-32s %10d" "cells added"   [llength $added]]
puts $report [format "%-32s %10d" "cells removed" [llength $removed]]
puts $report [format "%-32s %10d" "cells resized" [llength $resized]]
puts $report [format "%-32s %10d" "cells moved"   [llength $moved]]
puts $report [format "%-32s %10d" "nets with changed pins" [dict size $touched]]
puts $report [format "%-32s %10d" "nets with changed wires" [llength $rerouted]]
puts $report [format "%-32s %10d" "of them other nets" [llength $neighbours]]
puts $report [format "%-32s %10d" "router markers" $markers]
foreach corner $corners {
  puts $report [format "%-32s %10.1f" "setup worst $corner (ps)" [worst_slack -max -corner $corner]]
  puts $report [format "%-32s %10.1f" "hold worst $corner (ps)"  [worst_slack -min -corner $corner]]
}
puts $report ""
foreach line [concat [lmap entry $added {string cat "added    " $entry}] \
                     [lmap entry $removed {string cat "removed  " $entry}] \
                     [lmap entry $resized {string cat "resized  " $entry}] \
                     [lmap entry $moved {string cat "moved    " $entry}] \
                     [lmap name [dict keys $touched] {string cat "pins     " $name}] \
                     [lmap name $neighbours {string cat "rerouted " $name}]] {
  puts $report "  $line"
}
close $report

# Worst paths through the new gates
set paths [open $build_dir/reports/eco1_paths.txt w]
close $paths
foreach corner $corners {
  foreach kind {max min} {
    report_checks -path_delay $kind -corner $corner -through [get_pins eco1_group_load_*/Y] \
      -format full_clock_expanded -fields {slew cap input_pins} -digits 1 \
      >> $build_dir/reports/eco1_paths.txt
  }
}
