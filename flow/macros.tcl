# ----------------------------------------------------------------------
# macros.tcl
# SRAM rows along the south, north and east edges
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

if {[llength $policy] != 1 || [llength $vlan_ways] != 4
    || [llength $mac_ways] < 4 || [llength $mac_ways] > 8
    || [llength $lane0_banks] != 4 || [llength $lane1_banks] != 4
    || [llength $all_banks] != 8} {
  error "unexpected macros: policy [llength $policy], MAC [llength $mac_ways],\
    VLAN [llength $vlan_ways], counters [llength $lane0_banks] + [llength $lane1_banks]\
    of [llength $all_banks]"
}

# ======================================================================
# South edge: policy, then the MAC ways in facing pairs
# ======================================================================

# The policy SRAM faces the west strip; its back meets the first pair
set south_y [snap_up $margin $macro_pitch_y]
set x [snap_up [expr {$front_depth + $macro_halo}] $site_width]
put_macro $policy $x $south_y R0
set x [expr {$x + [lindex [macro_size $policy] 0]}]
set south_end [place_pairs $mac_ways $x $south_y channels]

# ======================================================================
# East edge of the arm: lane 1 counter banks, facing west
# ======================================================================

lassign [macro_size [lindex $lane1_banks 0]] bank_width bank_height
set east_x [snap_down [expr {$die_width - $margin - $bank_width}] $site_width]
set y $south_y
foreach inst $lane1_banks {
  put_macro $inst $east_x $y R0
  set y [expr {$y + $bank_height + $stack_gap}]
}
if {$y + $macro_halo > $notch_y - $margin} {
  error "lane 1 counter banks reach [format %.2f $y] um, above the arm"
}
if {$east_x - $south_end < $channel_width} {
  error "[format %.2f [expr {$east_x - $south_end}]] um between the south row and the east banks"
}

# ======================================================================
# North edge: VLAN ways in facing pairs, lane 0 counter banks
# ======================================================================

# The VLAN ways start east of the north pin segment and the west strip
lassign [macro_size [lindex $vlan_ways 0]] vlan_width vlan_height
set vlan_y [snap_down [expr {$die_height - $margin - $vlan_height}] $macro_pitch_y]
set x [snap_up [expr {max($front_depth + $macro_halo, $north_segment_end + $channel_width)}] $site_width]
set vlan_end [place_pairs $vlan_ways $x $vlan_y channels]

# Lane 0 banks as a facing pair of columns of two, clear of the strip in
# front of the notch's pin segment
set block_x [snap_down [expr {$notch_x - $front_depth - $macro_halo - 2 * $bank_width - $channel_width}] $site_width]
set top_y    [snap_down [expr {$die_height - $margin - $bank_height}] $macro_pitch_y]
set bottom_y [expr {$top_y - $bank_height - $stack_gap}]
if {$block_x < $vlan_end} {
  error "lane 0 counter banks overlap the VLAN ways by [format %.2f [expr {$vlan_end - $block_x}]] um"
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
