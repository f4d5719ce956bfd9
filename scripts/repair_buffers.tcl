# ----------------------------------------------------------------------
# repair_buffers.tcl
# Transition repair buffers grouped by the net they repair
# ----------------------------------------------------------------------

proc fail {text} {
  puts "FAIL  repair-buffers $text"
  error "repair buffer report failed"
}

# ======================================================================
# Synthesized netlists
# ======================================================================

# Buffers that synthesis adds beyond release 1.1's netlist repair the
# same limit, so they count with the layout's. A cell is an instance
# line of the Verilog (master, name, open parenthesis) and a buffer one
# whose master is BUF*.
proc netlist_cells {path} {
  if {![file isfile $path]} {
    fail "synthesized netlist $path does not exist"
  }
  set file [open $path r]
  set cells 0
  set buffers 0
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master]} continue
    if {$master in {module macromodule primitive}} continue
    incr cells
    if {[string match BUF* $master]} {
      incr buffers
    }
  }
  close $file
  if {$cells == 0} {
    fail "no instance line found in $path"
  }
  list $cells $buffers
}

set synth_given {}
foreach variable {CHECK_SYNTH_NETLIST CHECK_BASE_SYNTH_NETLIST} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend synth_given $variable
  }
}
switch [llength $synth_given] {
  0 {
    set synth_compared 0
  }
  1 {
    fail "CHECK_SYNTH_NETLIST and CHECK_BASE_SYNTH_NETLIST must be given together, only $synth_given is set"
  }
  2 {
    set synth_compared 1
    lassign [netlist_cells $::env(CHECK_SYNTH_NETLIST)] synth_cells synth_buffers
    lassign [netlist_cells $::env(CHECK_BASE_SYNTH_NETLIST)] base_cells base_buffers
    set synth_extra [expr {max(0, $synth_buffers - $base_buffers)}]
  }
}

# ======================================================================
# Layout
# ======================================================================

read_db $::env(CHECK_DB)

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set report $::env(CHECK_REPORT)

# Design repair names its buffers load_slewN and the high-fan-out split
# fanout_treeN. The other buffers of the layout carry the names of the
# step that added them, and the netlist's own buffers keep their
# synthesis names. Spare cells serve neither function nor repair.
set repair_kinds {
  load_slew   {^load_slew[0-9]+$}
  fanout_tree {^fanout_tree_?[0-9]*$}
}
set spare_name {^spare_}
set buffer_kinds {
  "hold repair"      {^hold[0-9]+$}
  "port"             {^(input|output)[0-9]+$}
  "scan enable tree" {^scan_en_tree_}
  "clock tree"       {^clkbuf_}
}

set sram_masters {fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeram7_128x64}
set fanout_limit 32
set reach_bins   {20 50 100}

# Units by instance and port name, first match wins
set unit_names {lane0_input lane0 lane0_output mac0 lane1_input lane1 lane1_output mac1
                lookup counters0 counters1 register other}
set unit_patterns {
  {^u_lane0\.u_rx_slice\.}  lane0_input
  {^u_lane0\.u_tx_slice\.}  lane0_output
  {^u_lane0\.}              lane0
  {^u_lane1\.u_rx_slice\.}  lane1_input
  {^u_lane1\.u_tx_slice\.}  lane1_output
  {^u_lane1\.}              lane1
  {^u_lookup\.}             lookup
  {^u_counters0\.}          counters0
  {^u_counters1\.}          counters1
  {^u_reg_(core|mgmt)\.}    register
  {^sch0_}                  lane0_input
  {^sch1_}                  lane1_input
  {^mac0_}                  mac0
  {^mac1_}                  mac1
  {^reg_}                   register
}

set classes {
  "lane crossover"
  "lane buses toward the notch"
  "SRAM data"
  "high-fanout controls"
  "other"
}

# A test case edits the inputs here, before the count
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set bit 1
foreach name $unit_names {
  set unit_bit($name) $bit
  set bit [expr {$bit << 1}]
}

proc unit_mask {name} {
  global unit_patterns unit_bit
  set name [string map {\\ {}} $name]
  foreach {pattern unit} $unit_patterns {
    if {[regexp $pattern $name]} {
      return $unit_bit($unit)
    }
  }
  return $unit_bit(other)
}

proc mask_of {units} {
  global unit_bit
  set mask 0
  foreach unit $units {
    set mask [expr {$mask | $unit_bit($unit)}]
  }
  return $mask
}

# ======================================================================
# Cells
# ======================================================================

# Registers, latches, clock gates and macros end the logic cones
set other_buffers {}
set repair_counts [dict create]
set spare_cells   0
set spare_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {[regexp $spare_name $name]} {
    set spare($inst) 1
    incr spare_cells
    if {[string match BUF* $master_name]} {
      incr spare_buffers
    }
    continue
  }
  if {[$master isBlock]} {
    set kind($inst) macro
    set cell_unit($inst) [unit_mask $name]
    if {$master_name in $sram_masters} {
      set sram($inst) 1
    }
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} continue
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} $master_name]} {
    set kind($inst) register
    set cell_unit($inst) [unit_mask $name]
    continue
  }
  set kind($inst) logic
  set from($inst) 0
  set to($inst)   0
  set repair_kind ""
  foreach {label pattern} $repair_kinds {
    if {[regexp $pattern $name]} {
      set repair_kind $label
      break
    }
  }
  if {$repair_kind ne ""} {
    if {![string match BUF* $master_name]} {
      fail "$name is a $master_name, not a buffer"
    }
    set repair($inst) 1
    dict incr repair_counts $repair_kind
    continue
  }
  if {[string match BUF* $master_name]} {
    set label netlist
    foreach {kind_label pattern} $buffer_kinds {
      if {[regexp $pattern $name]} {
        set label $kind_label
        break
      }
    }
    dict incr other_buffers $label
  }
}

set repair_count [array size repair]
if {$repair_count == 0} {
  fail "no buffer matches [dict values $repair_kinds] in $::env(CHECK_DB)"
}
foreach label [dict keys $repair_kinds] {
  if {![dict exists $repair_counts $label]} {
    dict set repair_counts $label 0
  }
}

# A unit whose cells were renamed would fall silently into other, so
# every pattern must name at least one cell or port.
set names [lmap inst [$block getInsts] {string map {\\ {}} [$inst getName]}]
lappend names {*}[lmap bterm [$block getBTerms] {$bterm getName}]
foreach {pattern unit} $unit_patterns {
  if {[lsearch -regexp $names $pattern] < 0} {
    fail "unit $unit: pattern $pattern matches no instance or port"
  }
}
if {![array exists sram]} {
  fail "no macro of $sram_masters in $::env(CHECK_DB)"
}

set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# ======================================================================
# Units at both ends of the logic
# ======================================================================

# Each gate carries the units of the registers and input ports whose
# cones reach it (from) and of the registers and output ports that it
# reaches (to). Clock pins take no part, and neither do the scan pins,
# because the chains are stitched by location across the units.
proc signal_input {iterm} {
  expr {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"
        && [[$iterm getMTerm] getName] ni {CLK clk SI SE}}
}

proc driving_gate {net} {
  global to
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  if {![info exists to($inst)]} {
    return ""
  }
  return $inst
}

set pending {}
foreach inst [array names cell_unit] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet] $cell_unit($inst)
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
    lappend pending [$bterm getNet] [unit_mask [$bterm getName]]
  }
}
while {[llength $pending]} {
  set next {}
  foreach {net mask} $pending {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![info exists from($inst)] || ![signal_input $iterm]} continue
      set merged [expr {$from($inst) | $mask}]
      if {$merged == $from($inst)} continue
      set from($inst) $merged
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet] $merged
        }
      }
    }
  }
  set pending $next
}

set pending {}
foreach inst [array names cell_unit] {
  foreach iterm [$inst getITerms] {
    if {[signal_input $iterm] && [$iterm getNet] ne "NULL"} {
      set gate [driving_gate [$iterm getNet]]
      if {$gate ne ""} {
        lappend pending $gate $cell_unit($inst)
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    set gate [driving_gate [$bterm getNet]]
    if {$gate ne ""} {
      lappend pending $gate [unit_mask [$bterm getName]]
    }
  }
}
while {[llength $pending]} {
  set next {}
  foreach {inst mask} $pending {
    set merged [expr {$to($inst) | $mask}]
    if {$merged == $to($inst)} continue
    set to($inst) $merged
    foreach iterm [$inst getITerms] {
      if {[signal_input $iterm] && [$iterm getNet] ne "NULL"} {
        set gate [driving_gate [$iterm getNet]]
        if {$gate ne ""} {
          lappend next $gate $merged
        }
      }
    }
  }
  set pending $next
}

# ======================================================================
# Logical nets
# ======================================================================

# Back through repair buffers to the net of a driver that repair did
# not add
proc root_net {net} {
  global repair
  for {set steps 0} {$steps < 1000} {incr steps} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    if {![info exists repair($inst)]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  fail "the repair buffers ahead of [$net getName] form a loop"
}

foreach inst [array names repair] {
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL"} {
    fail "[$inst getName] has no input net"
  }
  set roots([root_net $input]) 1
}

proc center {shape} {
  set box [$shape getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# An SRAM pin seen through up to three plain buffers, such as the hold
# buffers in front of the macro inputs
proc reaches_sram {iterm direction depth} {
  global sram
  set inst [$iterm getInst]
  if {[info exists sram($inst)]} {
    return 1
  }
  if {$depth == 0 || ![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  if {$direction eq "back"} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return 0
    }
    return [reaches_sram $driver back [expr {$depth - 1}]]
  }
  foreach sink [[[$inst findITerm Y] getNet] getITerms] {
    if {[$sink isInputSignal] && [reaches_sram $sink forward [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

set lane0      [mask_of {lane0_input lane0 lane0_output mac0}]
set lane1      [mask_of {lane1_input lane1 lane1_output mac1}]
set lane0_rest [mask_of {lane0 lane0_output mac0}]
set lane1_rest [mask_of {lane1 lane1_output mac1}]
set lanes      [expr {$lane0 | $lane1}]
set macs       [mask_of {mac0 mac1}]
set lookup     [mask_of lookup]

foreach class $classes {
  set class_nets($class)     0
  set class_buffers($class)  0
  set class_wire($class)     0.0
  set class_sinks($class)    0
  set class_distance($class) 0.0
  foreach bin [concat $reach_bins over] {
    set class_reach($class,$bin) 0
  }
}
set traced  0
set unwired {}
set weak    0

foreach root [array names roots] {
  set driver [$root getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    set driver ""
    foreach bterm [$root getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $bterm
      }
    }
    if {$driver eq ""} {
      fail "[$root getName] has no driver"
    }
    set source_mask [unit_mask [$driver getName]]
    set from_sram 0
  } else {
    set inst [$driver getInst]
    if {[info exists spare($inst)]} {
      fail "[$root getName] is driven by the spare cell [$inst getName]"
    }
    set source_mask [expr {$kind($inst) eq "logic" ? $from($inst) : $cell_unit($inst)}]
    set from_sram [reaches_sram $driver back 3]
  }
  lassign [center $driver] x0 y0

  # Forward through the tree to the pins that it serves
  set buffers 0
  set wire 0.0
  set sinks {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[$net getWire] ne "NULL"} {
      set wire [expr {$wire + double([[$net getWire] getLength]) / $dbu}]
    } else {
      lappend unwired [$net getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[info exists repair($inst)]} {
        incr buffers
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
          fail "[$inst getName] drives no net"
        }
        lappend pending $output
      } elseif {![info exists spare($inst)]} {
        lappend sinks $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks $bterm
      }
    }
  }
  incr traced $buffers

  set sink_mask 0
  set to_sram 0
  set distance 0.0
  set reach 0.0
  foreach sink $sinks {
    lassign [center $sink] x1 y1
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    set distance [expr {$distance + $length}]
    set reach [expr {max($reach, $length)}]
    if {[string match *dbBTerm $sink]} {
      set sink_mask [expr {$sink_mask | [unit_mask [$sink getName]]}]
      continue
    }
    set inst [$sink getInst]
    if {[signal_input $sink]} {
      set sink_mask [expr {$sink_mask | ($kind($inst) eq "logic" ? $to($inst) : $cell_unit($inst))}]
    }
    if {!$to_sram && [reaches_sram $sink forward 3]} {
      set to_sram 1
    }
  }

  # Classes in order of precedence
  set all [expr {$source_mask | $sink_mask}]
  if {$from_sram || $to_sram} {
    set class "SRAM data"
  } elseif {[llength $sinks] > $fanout_limit} {
    set class "high-fanout controls"
  } elseif {(($source_mask & $lane0) && ($sink_mask & $lane1))
            || (($source_mask & $lane1) && ($sink_mask & $lane0))
            || (($source_mask & $lookup) && ($sink_mask & $lanes))
            || (($source_mask & $lanes) && ($sink_mask & $lookup))
            || (($source_mask & $unit_bit(lane0_input)) && ($sink_mask & $lane0_rest))
            || (($source_mask & $unit_bit(lane1_input)) && ($sink_mask & $lane1_rest))} {
    set class "lane crossover"
  } elseif {($sink_mask & $macs)
            || ($all && ($all & ~$lane0) == 0 && ($sink_mask & $lane0_rest))
            || ($all && ($all & ~$lane1) == 0 && ($sink_mask & $lane1_rest))} {
    set class "lane buses toward the notch"
  } else {
    set class "other"
  }

  incr class_nets($class)
  incr class_buffers($class) $buffers
  set class_wire($class)     [expr {$class_wire($class) + $wire}]
  incr class_sinks($class)   [llength $sinks]
  set class_distance($class) [expr {$class_distance($class) + $distance}]
  set bin over
  foreach limit $reach_bins {
    if {$reach <= $limit} {
      set bin $limit
      break
    }
  }
  incr class_reach($class,$bin) $buffers

  # Driver of drive 1 or 2, or a flip-flop
  if {[string match *dbITerm $driver]
      && [regexp {^(SDF|DFF)|x[12]_|x[12]f_} [[[$driver getInst] getMaster] getName]]} {
    incr weak $buffers
  }
}

if {$traced != $repair_count} {
  fail "traced $traced buffers from their drivers, but $repair_count exist"
}
if {$routed && [llength $unwired]} {
  fail "[llength $unwired] nets of the buffer trees have no routed wire, first [lindex $unwired 0]"
}
# Sizing can empty a class, which then reads 0
foreach class $classes {
  if {$class_nets($class) > 0 && $class_sinks($class) == 0} {
    fail "the nets of class \"$class\" serve no pin"
  }
}

# ======================================================================
# Report
# ======================================================================

proc share {part whole} {
  format %.0f [expr {100.0 * $part / $whole}]
}

proc mean {sum count} {
  expr {$count ? [format %.1f [expr {$sum / $count}]] : "-"}
}

set all_count $repair_count
if {$synth_compared} {
  incr all_count $synth_extra
}

set out [open $report w]
puts $out "Transition repair buffers by the net they repair"
puts $out "Layout     $::env(CHECK_DB)"
puts $out [format "Counted    %d buffers, %d named load_slewN by design repair and %d named fanout_treeN by\
  the high-fan-out split" $repair_count [dict get $repair_counts load_slew] [dict get $repair_counts fanout_tree]]
set others {}
foreach label [concat [dict keys $buffer_kinds] netlist] {
  if {[dict exists $other_buffers $label]} {
    lappend others "$label [dict get $other_buffers $label]"
  }
}
puts $out "Left out   [join $others {, }] (told apart by name), spare cells $spare_cells\
  ($spare_buffers of them buffers, named spare_*)"
if {$synth_compared} {
  puts $out "Synthesis  $synth_buffers buffers of $synth_cells cells in $::env(CHECK_SYNTH_NETLIST),\
    $base_buffers of $base_cells in release 1.1's $::env(CHECK_BASE_SYNTH_NETLIST)\
    (instance lines of the Verilog, buffers by master BUF*)"
} else {
  puts $out "Synthesis  not compared, since no synthesized netlist was given"
}
puts $out ""
puts $out "Each buffer is traced back through repair buffers to a driver that repair did not add,"
puts $out "and forward to the pins that its tree serves. The wire is the routed length of every"
puts $out "net of the tree, and the distance runs from the driver pin to each served pin"
puts $out "(Manhattan, mean over the pins of the class). A gate drives from the units whose"
puts $out "registers and input ports feed its cone, and loads the units whose registers and output"
puts $out "ports it reaches, and clock and scan pins carry no unit. The first class that fits is"
puts $out "taken:"
puts $out ""
puts $out "  SRAM data                     driver or a served pin on an SRAM, also behind up to three buffers"
puts $out "  high-fanout controls          more than $fanout_limit served pins"
puts $out "  lane crossover                between the lanes, from an input slice to the rest of its lane,"
puts $out "                                or between the lookup and a lane"
puts $out "  lane buses toward the notch   to a mac0_* or mac1_* port, or inside one lane toward its"
puts $out "                                rewrite and output slice"
puts $out "  other                         the rest"
puts $out ""
if {$synth_compared} {
  puts $out "The synthesis row holds the buffers of the release's synthesized netlist beyond release"
  puts $out "1.1's. They are not traced, so the row has no nets, wire or distance."
  puts $out ""
}

set rule [string repeat - 86]
set row  "%-30s %7s %8d %5s%% %11s %20s"
puts $out [format "%-30s %7s %8s %6s %11s %20s" Class Nets Buffers Share "Wire (um)" "Mean distance (um)"]
puts $out $rule
set total_nets 0
set total_wire 0.0
set total_sinks 0
set total_distance 0.0
foreach class $classes {
  puts $out [format $row $class $class_nets($class) $class_buffers($class) \
    [share $class_buffers($class) $all_count] \
    [expr {$routed ? [format %.0f $class_wire($class)] : "not routed"}] \
    [mean $class_distance($class) $class_sinks($class)]]
  incr total_nets $class_nets($class)
  set total_wire [expr {$total_wire + $class_wire($class)}]
  incr total_sinks $class_sinks($class)
  set total_distance [expr {$total_distance + $class_distance($class)}]
}
if {$synth_compared} {
  puts $out [format $row "synthesis, beyond release 1.1" - $synth_extra [share $synth_extra $all_count] - -]
}
puts $out $rule
puts $out [format $row Total $total_nets $all_count 100 \
  [expr {$routed ? [format %.0f $total_wire] : "not routed"}] [mean $total_distance $total_sinks]]
puts $out ""
if {$synth_compared && $synth_buffers < $base_buffers} {
  puts $out "The release's synthesized netlist holds [expr {$base_buffers - $synth_buffers}] buffers fewer than\
    release 1.1's, and the synthesis row shows 0."
  puts $out ""
}

puts $out "The buffers of each class by the distance from the driver to the farthest served pin."
puts $out ""
set heads {}
set previous 0
foreach limit $reach_bins {
  lappend heads "$previous-$limit um"
  set previous $limit
}
lappend heads "over $previous um"
puts $out [format "%-30s %12s %12s %12s %12s" Class {*}$heads]
puts $out [string repeat - 82]
foreach bin [concat $reach_bins over] {
  set bin_total($bin) 0
}
foreach class $classes {
  set counts {}
  foreach bin [concat $reach_bins over] {
    lappend counts $class_reach($class,$bin)
    incr bin_total($bin) $class_reach($class,$bin)
  }
  puts $out [format "%-30s %12d %12d %12d %12d" $class {*}$counts]
}
puts $out [string repeat - 82]
puts $out [format "%-30s %12d %12d %12d %12d" Total \
  {*}[lmap bin [concat $reach_bins over] {set bin_total($bin)}]]
puts $out ""

# Findings from the figures above
set lane_buffers [expr {$class_buffers(lane crossover) + $class_buffers(lane buses toward the notch)}]
set lane_nets    [expr {$class_nets(lane crossover) + $class_nets(lane buses toward the notch)}]
set lane_sinks   [expr {$class_sinks(lane crossover) + $class_sinks(lane buses toward the notch)}]
set near [expr {$bin_total([lindex $reach_bins 0]) + $bin_total([lindex $reach_bins 1])}]
set far  $bin_total(over)

if {$lane_nets == 0} {
  set text "The lane crossover and the lane buses toward the notch hold none of the $repair_count buffers."
} else {
  set lane_distance [expr {($class_distance(lane crossover) + $class_distance(lane buses toward the notch)) / $lane_sinks}]
  set text [format "The lane crossover and the lane buses toward the notch hold %d of the %d buffers (%s%%),\
    with %.1f buffers a net and a mean distance of %.0f um from driver to pin" \
    $lane_buffers $repair_count [share $lane_buffers $repair_count] [expr {double($lane_buffers) / $lane_nets}] \
    $lane_distance]
  if {$class_sinks(SRAM data) > 0} {
    append text [format ", against %.0f um for SRAM data." \
      [expr {$class_distance(SRAM data) / $class_sinks(SRAM data)}]]
  } else {
    append text ", and SRAM data holds none."
  }
}
append text [format " %d buffers (%s%%) serve nets that end within %d um of their driver, %d (%s%%) stand behind\
  a flip-flop or a gate of drive 1 or 2, and only %d (%s%%) serve nets that reach beyond %d um." \
  $near [share $near $repair_count] [lindex $reach_bins 1] $weak [share $weak $repair_count] \
  $far [share $far $repair_count] [lindex $reach_bins end]]
if {2 * $far < $repair_count && 2 * $weak > $repair_count} {
  append text " The floorplan is therefore not the main cause: the count follows the drive strength at the\
    placement repair, and stronger drivers on the register outputs and the inverters, sized before\
    buffering, would change it far more than shorter lane routes, which bear on the long nets alone."
} else {
  append text " The floorplan therefore causes a large part of them, and shorter routes from the lanes and\
    the SRAMs toward their pins would change the count most."
}
puts $out [join [regexp -all -inline {\S.{0,88}(?=\s|$)} [regsub -all {\s+} $text " "]] \n]
puts $out ""

if {$synth_compared} {
  puts $out "Transition-repair buffers in all: $all_count (layout $repair_count,\
    synthesis beyond release 1.1 $synth_extra)"
} else {
  puts $out "Transition-repair buffers in all: $all_count (layout $repair_count, synthesis not compared)"
}
close $out

puts "repair buffers: $all_count in all, $repair_count on $total_nets nets of the layout, written to $report"
