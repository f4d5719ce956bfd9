# ----------------------------------------------------------------------
# release_3_0_macros.tcl
# Release 3.0's SRAM rows and bank blocks
# ----------------------------------------------------------------------

# The fakeram pins all lie on the macro's west edge. R0 faces them west,
# MY east; a facing pair is MY, channel, R0, and pairs stand back to back.
set channel_width 8.0
set front_depth   [expr {0.08 * $die_width}]
set macro_pitch_y 0.048

# Stacked counter banks stand apart by this much, because the lowest pin
# of a bank (rd_out[0], 0.048 um above its edge) is closer than the M4
# spacing to the obstruction of a bank abutting below
set stack_gap 0.48

proc macros_of {master {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  lsort -dictionary -command {apply {{a b} {
    string compare [$a getName] [$b getName]
  }}} $found
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu    [[ord::get_db_block] getDefUnits]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc snap_down {value pitch} { expr {floor($value / $pitch + 1e-9) * $pitch} }
proc snap_up   {value pitch} { expr {ceil($value / $pitch - 1e-9) * $pitch} }

# Facing pairs from x eastward with their bottom at y; returns the east end
# and adds each pair's channel to the list named by channels
proc place_pairs {macros x y channels_name} {
  global channel_width
  upvar $channels_name channels
  set index 0
  foreach inst $macros {
    lassign [macro_size $inst] width height
    if {$index % 2 == 0} {
      put_macro $inst $x $y MY
      set x [expr {$x + $width}]
      if {$index + 1 < [llength $macros]} {
        lappend channels [list $x $y [expr {$x + $channel_width}] [expr {$y + $height}]]
        set x [expr {$x + $channel_width}]
      }
    } else {
      put_macro $inst $x $y R0
      set x [expr {$x + $width}]
    }
    incr index
  }
  return $x
}

# A block's halo edge that falls within a few nm of a rail keeps the
# core grid's M5 straps off that rail, and the rail then feeds its row
# only from beyond the block (a 2.1% VSS drop at placement under lane
# 0's banks in the first trial). Such a block moves away from the rows
# on the 0.048 um macro grid until the edge lies at least 0.06 um from
# every rail.
set rail_clearance 0.06

proc rail_clear {y edge_offset side direction} {
  global margin row_height macro_pitch_y rail_clearance
  for {set step 0} {$step * $macro_pitch_y < $row_height} {incr step} {
    set moved [expr {$y + $direction * $step * $macro_pitch_y}]
    set phase [expr {fmod($moved + $edge_offset - $margin, $row_height)}]
    if {$phase < 0} {
      set phase [expr {$phase + $row_height}]
    }
    set clearance [expr {$side eq "below" ? $phase : $row_height - $phase}]
    if {$clearance >= $rail_clearance} {
      return $moved
    }
  }
  error "no place within a row keeps the edge at [format %.3f [expr {$y + $edge_offset}]] um off the rails"
}

set channels {}

# ======================================================================
# Query
# ======================================================================

set policy       [macros_of fakeram_256x128]
set mac_ways     [macros_of fakeram_256x64]
set vlan_ways    [macros_of fakeram7_256x32]
set lane0_banks  [macros_of fakeram7_128x64 *counters0*]
set lane1_banks  [macros_of fakeram7_128x64 *counters1*]
set all_banks    [macros_of fakeram7_128x64]

if {[llength $policy] != 1 || [llength $vlan_ways] != 4 || [llength $mac_ways] != 4
    || [llength $lane0_banks] != 4 || [llength $lane1_banks] != 4
    || [llength $all_banks] != 8} {
  error "unexpected macros: policy [llength $policy], MAC [llength $mac_ways],\
    VLAN [llength $vlan_ways], counters [llength $lane0_banks] + [llength $lane1_banks]\
    of [llength $all_banks]"
}

lassign [macro_size [lindex $all_banks 0]] bank_width bank_height
lassign [macro_size [lindex $vlan_ways 0]] vlan_width vlan_height

# ======================================================================
# South edge: policy, the MAC ways and one VLAN pair in facing pairs
# ======================================================================

# Two VLAN pairs and lane 0's bank block do not fit between the north
# segment and the strip in front of the notch's vertical edge on this
# outline, so VLAN ways 2 and 3 stand on the south edge, where the two
# missing MAC pairs leave room. The lookup engine reads all four ways
# in the same cycle from the middle of the core.
set south_y [snap_up $margin $macro_pitch_y]
set x [snap_up [expr {$front_depth + $macro_halo}] $site_width]
put_macro $policy $x $south_y R0
set x [expr {$x + [lindex [macro_size $policy] 0]}]
set south_end [place_pairs [concat $mac_ways [lrange $vlan_ways 2 3]] $x $south_y channels]
foreach height [list $vlan_height [lindex [macro_size $policy] 1]] {
  if {[rail_clear $south_y [expr {$height + $macro_halo}] above 1] != $south_y} {
    error "the south row's top edge lies on a rail"
  }
}

# ======================================================================
# Arm: lane 1 counter banks in its southeast corner
# ======================================================================

# Four banks with their gaps stand taller than the arm, so they form a
# facing pair of columns of two in the arm's southeast corner, below
# the strip in front of the notch's horizontal segment
set block_x [snap_down [expr {$die_width - $margin - 2 * $bank_width - $channel_width}] $site_width]
set upper_y [rail_clear [expr {$south_y + $bank_height + $stack_gap}] [expr {$bank_height + $macro_halo}] above 1]
place_pairs [lrange $lane1_banks 0 1] $block_x $south_y channels
place_pairs [lrange $lane1_banks 2 3] $block_x $upper_y channels
if {$upper_y + $bank_height + $macro_halo > $notch_y - $front_depth} {
  error "lane 1 counter banks reach [format %.2f [expr {$upper_y + $bank_height}]] um, into the notch segment's strip"
}
if {$block_x - $south_end < $channel_width} {
  error "[format %.2f [expr {$block_x - $south_end}]] um between the south row and lane 1's banks"
}

# ======================================================================
# North edge: VLAN ways 0 and 1 as a facing pair, lane 0 counter banks
# ======================================================================

# The VLAN pair starts east of the north pin segment and the west strip
set vlan_y [rail_clear [snap_down [expr {$die_height - $margin - $vlan_height}] $macro_pitch_y] -$macro_halo below -1]
set x [snap_up [expr {max($front_depth + $macro_halo, $north_segment_end + $channel_width)}] $site_width]
set vlan_end [place_pairs [lrange $vlan_ways 0 1] $x $vlan_y channels]

# Lane 0 banks as a facing pair of columns of two, clear of the strip in
# front of the notch's pin segment
set block_x [snap_down [expr {$notch_x - $front_depth - $macro_halo - 2 * $bank_width - $channel_width}] $site_width]
set top_y    [snap_down [expr {$die_height - $margin - $bank_height}] $macro_pitch_y]
set bottom_y [rail_clear [expr {$top_y - $bank_height - $stack_gap}] -$macro_halo below -1]
if {$block_x - $vlan_end < $channel_width} {
  error "[format %.2f [expr {$block_x - $vlan_end}]] um between the VLAN pair and lane 0's banks"
}
place_pairs [lrange $lane0_banks 0 1] $block_x $top_y    channels
place_pairs [lrange $lane0_banks 2 3] $block_x $bottom_y channels

# ======================================================================
# Channels
# ======================================================================

# Global placement keeps out of the shared channels; repair buffers and
# hold cells may still go there
foreach channel $channels {
  create_blockage -region $channel -soft
}

check_macros
