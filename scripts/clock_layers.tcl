# ----------------------------------------------------------------------
# clock_layers.tcl
# Clock wiring by layer, trunk layers above the leaves
# ----------------------------------------------------------------------

read_db $::env(CHECK_DB)

# A test case edits the layout here, before the checks
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set block  [ord::get_db_block]
set tech   [$block getTech]
set dbu    [$block getDefUnits]
set report $::env(CHECK_REPORT)

set clock_ports  {core_clk mgmt_clk}
set trunk_layers {M6 M7}

# Pin access: wire below the trunk layers within this distance of a pin
# of its own net, that is inside the pin's box grown by this much on
# every side. A wire that runs further counts as pin access only for
# the part inside such boxes. Vias carry no length and are counted by
# cut layer.
set pin_reach 1.0

# Length below the trunk layers, outside pin access, that an upper net
# may carry; only rounding is allowed
set stray_limit 0.001

set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}

# ======================================================================
# Clock network
# ======================================================================

# Forward from each clock port through buffers, inverters, logic and
# clock gates. A net is a leaf net when any sink is a register or macro
# clock pin, or any other pin of a register; the rest lie above the
# leaf buffers.
set nets    {}
set pending {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock port $port not found"
  }
  dict set nets [[$bterm getNet] getName] {}
  lappend pending [$bterm getNet] $port
}

set clock_as_data {}
while {[llength $pending]} {
  set pending [lassign $pending net clock]
  set level upper
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
    incr sinks
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [[$iterm getMTerm] getName]
    set outputs {}
    if {[$master isBlock]} {
      set level leaf
    } elseif {[$master findMTerm CLK] eq "NULL"} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend outputs $output
        }
      }
    } elseif {[string match ICG* [$master getName]] && $pin eq "CLK"} {
      lappend outputs [$inst findITerm GCLK]
    } else {
      set level leaf
      if {$pin ne "CLK"} {
        lappend clock_as_data "[$inst getName]/$pin"
      }
    }
    foreach output $outputs {
      set next [$output getNet]
      if {$next ne "NULL" && ![dict exists $nets [$next getName]]} {
        dict set nets [$next getName] {}
        lappend pending $next $clock
      }
    }
  }
  dict set nets [$net getName] [list $clock $level $sinks]
}

# ======================================================================
# Wiring
# ======================================================================

proc value_of {dictionary default args} {
  if {[dict exists $dictionary {*}$args]} {
    return [dict get $dictionary {*}$args]
  }
  return $default
}

proc grown_box {object reach} {
  global dbu
  set box [$object getBBox]
  set grow [expr {round($reach * $dbu)}]
  list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
       [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
}

# Length of a straight segment that lies inside any of the boxes
proc covered_length {segment boxes} {
  lassign $segment layer x0 y0 x1 y1
  set horizontal [expr {$y0 == $y1}]
  set low  [expr {$horizontal ? min($x0, $x1) : min($y0, $y1)}]
  set high [expr {$horizontal ? max($x0, $x1) : max($y0, $y1)}]
  set spans {}
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$horizontal && $y0 >= $by0 && $y0 <= $by1} {
      lappend spans [list [expr {max($low, $bx0)}] [expr {min($high, $bx1)}]]
    } elseif {!$horizontal && $x0 >= $bx0 && $x0 <= $bx1} {
      lappend spans [list [expr {max($low, $by0)}] [expr {min($high, $by1)}]]
    }
  }
  set covered 0
  set reach $low
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span from to
    if {$to <= $reach || $to <= $from} continue
    set covered [expr {$covered + $to - max($from, $reach)}]
    set reach $to
  }
  return $covered
}

# Segments {layer x0 y0 x1 y1} and via cuts of a net's wire
proc wire_shapes {wire} {
  set segments {}
  set vias {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous ""
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif {$op == $::odb::dbWireDecoder_JUNCTION} {
      set layer [[$decoder getLayer] getName]
      set previous $point([$decoder getJunctionValue])
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set here [lrange [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      set point([$decoder getJunctionId]) $here
      if {$previous ne "" && $here ne $previous} {
        lappend segments [concat $layer $previous $here]
      }
      set previous $here
    } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set cut ""
      foreach box [$via getBoxes] {
        set box_layer [$box getTechLayer]
        if {$box_layer ne "NULL" && [$box_layer getType] eq "CUT"} {
          set cut [$box_layer getName]
        }
      }
      lappend vias $cut
      set layer [[$decoder getLayer] getName]
    }
  }
  list $segments $vias
}

set stray_nets {}
set unrouted   {}
set rows       {}
set totals     {}
dict for {name entry} $nets {
  lassign $entry clock level sinks
  if {$sinks == 0} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted $name
    continue
  }

  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [grown_box $iterm $pin_reach]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [grown_box $bterm $pin_reach]
  }

  lassign [wire_shapes $wire] segments vias
  set lengths {}
  set access  0.0
  set stray   0.0
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    set length [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    dict set lengths $layer [expr {[value_of $lengths 0.0 $layer] + $length}]
    if {$layer in $trunk_layers} continue
    set near [expr {double([covered_length $segment $pins]) / $dbu}]
    set access [expr {$access + $near}]
    set stray  [expr {$stray + $length - $near}]
  }
  dict for {layer length} $lengths {
    dict set totals $level $layer [expr {[value_of $totals 0.0 $level $layer] + $length}]
  }
  dict set totals $level access [expr {[value_of $totals 0.0 $level access] + $access}]
  dict set totals $level stray  [expr {[value_of $totals 0.0 $level stray] + $stray}]
  dict set totals $level vias   [expr {[value_of $totals 0 $level vias] + [llength $vias]}]
  dict set totals $level nets   [expr {[value_of $totals 0 $level nets] + 1}]
  if {$level eq "upper" && $stray > $stray_limit} {
    lappend stray_nets [list $name $stray]
  }
  lappend rows [list $name $clock $level $sinks $lengths $access $stray [llength $vias]]
}

# ======================================================================
# Report
# ======================================================================

set signal_layers [lrange $routing_layers 0 6]
set out [open $report w]
puts $out "Layout      $::env(CHECK_DB)"
puts $out "Trunk       [join $trunk_layers /] on every clock net above the leaf nets"
puts $out "Pin access  wire below [lindex $trunk_layers 0] inside the box of a pin of its net grown by [format %.1f $pin_reach] um; vias"
puts $out "Leaf net    a clock net with a register or macro clock pin among its sinks"
puts $out ""

set header [format "%-8s %6s %8s" Level Nets Vias]
foreach layer $signal_layers {
  append header [format " %9s" $layer]
}
append header [format " %9s %9s" Access Stray]
puts $out "Wire length by layer (um), all clock nets"
puts $out $header
foreach level {upper leaf} {
  if {![dict exists $totals $level]} continue
  set line [format "%-8s %6d %8d" $level [dict get $totals $level nets] [dict get $totals $level vias]]
  foreach layer $signal_layers {
    append line [format " %9.1f" [value_of $totals 0.0 $level $layer]]
  }
  append line [format " %9.1f %9.1f" [dict get $totals $level access] [dict get $totals $level stray]]
  puts $out $line
}
puts $out ""

puts $out "Wire length by layer (um), each clock net, upper nets first"
set header [format "%-35s %-9s %-6s %6s %8s" Net Clock Level Sinks Vias]
foreach layer $signal_layers {
  append header [format " %9s" $layer]
}
append header [format " %9s %9s" Access Stray]
puts $out $header
foreach row [lsort -index 2 -decreasing [lsort -index 0 $rows]] {
  lassign $row name clock level sinks lengths access stray vias
  set line [format "%-35s %-9s %-6s %6d %8d" $name $clock $level $sinks $vias]
  foreach layer $signal_layers {
    append line [format " %9.2f" [value_of $lengths 0.0 $layer]]
  }
  append line [format " %9.2f %9.2f" $access $stray]
  puts $out $line
}
puts $out ""
puts $out "Unrouted clock nets: [llength $unrouted]"
foreach name [lrange $unrouted 0 19] {
  puts $out "  $name"
}
puts $out "Clock pins used as data: [llength $clock_as_data]"
foreach name [lrange $clock_as_data 0 19] {
  puts $out "  $name"
}
close $out

# ======================================================================
# Verdict
# ======================================================================

set failed 0
set upper_count [expr {[dict exists $totals upper] ? [dict get $totals upper nets] : 0}]
set text "[dict size $nets] clock nets, [llength $unrouted] without wiring"
if {[llength $unrouted] || [llength $rows] == 0} {
  puts "FAIL  clock-layers $text"
  incr failed
} else {
  puts "PASS  clock-layers $text"
}
set worst [lindex [lsort -real -index 1 -decreasing $stray_nets] 0]
set text "[llength $stray_nets] of $upper_count nets above the leaves have wire below [lindex $trunk_layers 0] outside pin access"
if {[llength $stray_nets]} {
  puts [format "FAIL  clock-layers %s, worst %s with %.2f um" $text {*}$worst]
  incr failed
} else {
  puts "PASS  clock-layers $text"
}
if {[llength $clock_as_data]} {
  puts "FAIL  clock-layers [llength $clock_as_data] register pins other than CLK on a clock net"
  incr failed
}
if {$failed} {
  error "clock layer check: $failed findings failed"
}
puts "clock layer check: all findings passed"
