# ----------------------------------------------------------------------
# eco2_route.tcl
# Routes the changed nets with every other wire held
# ----------------------------------------------------------------------

# The router moves the neighbours of the nets that it routes, and wires
# marked fixed change nothing. This scratch session therefore reads the
# patched layout from its DEF, makes every other routed net special with
# its wires as special wiring, which the router only avoids, and routes
# the changed nets alone. The next stage takes their new wires into the
# patched database.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir      $platform_dir/lef
set build_dir    $::env(PD_DIR)

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeram7_128x64} {
  read_lef $lef_dir/$master.lef
}
read_def $build_dir/1_patch.def

set block [ord::get_db_block]
set in [open $build_dir/changed_nets.txt]
set changed [split [string trim [read $in]] "\n"]
close $in

# ======================================================================
# Held nets
# ======================================================================

set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
        [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held $held nets with $shapes shapes as special wiring"

foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the patched layout"
  }
  if {[$net getWire] ne "NULL"} {
    puts "changed net $name keeps its wires"
  }
}

# ======================================================================
# Route
# ======================================================================

# The changed nets are signal nets and a clock leaf, which may take any
# signal layer. ECO_LAYERS narrows them to hold the change to fewer masks.
set layers [expr {[info exists ::env(ECO_LAYERS)] && $::env(ECO_LAYERS) ne "" ? $::env(ECO_LAYERS) : "M2-M7"}]
regexp {^M([0-9])-M([0-9])$} $layers -> bottom top

# A net that kept its wires may keep them up to its own top layer, which
# the router would otherwise take down into the range
source $::env(PNR_HOOKS)
set walker [odb::dbWireShapeItr]
set highest $top
foreach name $changed {
  set net [$block findNet $name]
  set net_top $top
  if {[$net getWire] ne "NULL"} {
    $walker begin [$net getWire]
    while {[$walker next $shape]} {
      if {![$shape isVia] && [regexp {^M([0-9])$} [[$shape getTechLayer] getName] -> level]} {
        set net_top [expr {max($net_top, $level)}]
      }
    }
  }
  hold_net_layers [list $name] M$bottom-M$net_top
  set highest [expr {max($highest, $net_top)}]
}
set_routing_layers -signal M$bottom-M$highest
global_route -verbose

set drc_report $build_dir/reports/eco2_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

set markers 0
set report [open $drc_report]
while {[gets $report line] >= 0} {
  if {[string match "*violation type:*" $line]} {
    incr markers
  }
}
close $report
if {$markers} {
  error "$markers routing violations, see $drc_report"
}

write_def $build_dir/2_route.def
