# ----------------------------------------------------------------------
# scan_stitch.tcl
# Sixteen chains by location, scan enable tree
# ----------------------------------------------------------------------

set block   [ord::get_db_block]
set library [ord::get_db]

set core_chains 15
set mgmt_chain  15
set band_height 3.24
set tree_fanout [release_setting scan_tree_fanout 24]
set tree_buffer [release_setting scan_tree_buffer BUFx4_ASAP7_75t_R]
set port_buffer BUFx2_ASAP7_75t_R

# Clock port behind a clock pin, through buffers, inverters and gates
proc clock_source {iterm} {
  global clock_of_net
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "[[$iterm getInst] getName] has no clock"
  }
  set name [$net getName]
  if {[info exists clock_of_net($name)]} {
    return $clock_of_net($name)
  }
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    set source [[lindex $bterms 0] getName]
  } else {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net $name has no driver"
    }
    set inst [$driver getInst]
    set input NULL
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} break
    }
    if {$input eq "NULL"} {
      error "clock net $name is driven by [[$inst getMaster] getName]"
    }
    set source [clock_source $input]
  }
  set clock_of_net($name) $source
  return $source
}

# Clocks of the flip-flops that feed a data pin within a few cells
proc fan_in_clocks {iterm {depth 8}} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth == 0 || [$net getFirstOutput] eq "NULL"} {
    return {}
  }
  set inst [[$net getFirstOutput] getInst]
  if {[[$inst getMaster] isBlock]} {
    return {}
  }
  if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
    return [list [clock_source [$inst findITerm CLK]]]
  }
  set clocks {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      lappend clocks {*}[fan_in_clocks $input [expr {$depth - 1}]]
    }
  }
  lsort -unique $clocks
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ======================================================================
# Scan flip-flops by clock
# ======================================================================

set flops {core_clk {} mgmt_clk {}}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst]} {
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $flops $clock]} {
      error "[$inst getName] is clocked from $clock"
    }
    dict lappend flops $clock $inst
  }
}

# ======================================================================
# Order by location
# ======================================================================

# A serpentine over bands of rows, cut into chains of equal length, so
# that each chain covers a strip of the core
proc serpentine {insts} {
  global band_height
  set dbu  [[ord::get_db_block] getDefUnits]
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    set key  [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key [$inst getName] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lindex $entry 3
  }
}

set chains {}
set core_flops [serpentine [dict get $flops core_clk]]
set length [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  dict set chains $chain [lrange $core_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
dict set chains $mgmt_chain [serpentine [dict get $flops mgmt_clk]]

# A chain must not end on a flip-flop that captures from the other
# clock, such as a synchronizer's first stage, whose output is not
# settled enough to drive a port; the last one that does not moves to
# the end
proc captures_across {inst} {
  set own [clock_source [$inst findITerm CLK]]
  expr {[llength [lsearch -all -inline -not -exact [fan_in_clocks [$inst findITerm D]] $own]] > 0}
}

dict for {chain members} $chains {
  if {[llength $members] < 2} {
    error "scan chain $chain has [llength $members] flip-flops"
  }
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    if {![captures_across [lindex $members $index]]} break
  }
  if {$index < 0} {
    error "scan chain $chain holds only flip-flops that capture across clocks"
  }
  set last [lindex $members $index]
  dict set chains $chain [concat [lreplace $members $index $index] [list $last]]
}

# ======================================================================
# Stitch
# ======================================================================

# Each flop's SI takes the previous flop's QN, so the chain inverts at
# every stage. scan_in[i] feeds the first SI and the last QN drives
# scan_out[i] through the port's own buffer, which until now held the
# port low.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

dict for {chain members} $chains {
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }

  set out_net [port_net "scan_out\[$chain\]"]
  set driver  [$out_net getFirstOutput]
  if {$driver ne "NULL"} {
    set driver_inst [$driver getInst]
    set input [$driver_inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set tie_net [$input getNet]
      set tie [[$tie_net getFirstOutput] getInst]
      if {![string match TIE* [[$tie getMaster] getName]]} {
        error "scan_out\[$chain\] is driven by logic"
      }
      $input disconnect
      if {[llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
      $input connect $previous
    } elseif {[string match TIE* [[$driver_inst getMaster] getName]]} {
      odb::dbInst_destroy $driver_inst
      set driver "NULL"
    } else {
      error "scan_out\[$chain\] is driven by logic"
    }
  }
  if {$driver eq "NULL"} {
    set buffer [odb::dbInst_create $block [$library findMaster $port_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set pin  [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation \
      [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}] \
      [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setPlacementStatus PLACED
  }
}

# ======================================================================
# Scan enable tree
# ======================================================================

# The enable is held by case analysis in the function SDC, so repair
# leaves its net alone; it is built here as a tree of buffers, each
# driving a cluster of at most tree_fanout pins found by halving the
# larger side of the loads' box.
proc split_loads {loads} {
  global tree_fanout
  if {[llength $loads] <= $tree_fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half   [expr {[llength $sorted] / 2}]
  concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] [split_loads [lrange $sorted $half end]]
}

set enable_net [port_net scan_en]
set loads {}
foreach iterm [$enable_net getITerms] {
  lassign [centre [$iterm getInst]] x y
  lappend loads [list $iterm $x $y]
}
dict for {chain members} $chains {
  foreach inst $members {
    lassign [centre $inst] x y
    lappend loads [list [$inst findITerm SE] $x $y]
  }
}

set level 0
while {[llength $loads] > $tree_fanout} {
  set next {}
  set index 0
  foreach cluster [split_loads $loads] {
    # Buffer and net take different names, because a netlist reader
    # refuses a cell and a wire of one name
    set name   "scan_en_tree_${level}_$index"
    set buffer [odb::dbInst_create $block [$library findMaster $tree_buffer] $name]
    set net    [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $cluster {
      lassign $load iterm x y
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $cluster]}]
    set y [expr {$sum_y / [llength $cluster]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
  }
  set loads $next
  incr level
}
foreach load $loads {
  set iterm [lindex $load 0]
  if {[$iterm getNet] ne $enable_net} {
    $iterm connect $enable_net
  }
}

global_connect

# ======================================================================
# Chain list
# ======================================================================

set report [open $build_dir/reports/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s  %s" "Chain" "Clock" "Length" "First ... last"]
dict for {chain members} $chains {
  puts $report [format "%-6d %-9s %7d  %s ... %s" $chain \
    [clock_source [[lindex $members 0] findITerm CLK]] [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
puts $report [format "%-6s %-9s %7d" "tree" "scan_en" $level]
close $report

set listing [open $build_dir/scan_chains.tsv w]
puts $listing "chain\tposition\tinstance"
dict for {chain members} $chains {
  set position 0
  foreach inst $members {
    puts $listing "$chain\t$position\t[$inst getName]"
    incr position
  }
}
close $listing
