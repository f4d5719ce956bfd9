# ----------------------------------------------------------------------
# setup.tcl
# Views, design and constraints for every stage
# ----------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir      $platform_dir/lef
set lib_dir      $platform_dir/lib/NLDM
set build_dir    $::env(PD_DIR)

set sram_masters {fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeram7_128x64}

# Supply at the slow corner, for the drop estimates
set supply_voltage 0.63

# Rows stop this far from every macro, and its SRAM grid with them
set macro_halo 1.08

# Scan twin of each plain flip-flop, same footprint height and polarity
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# ======================================================================
# Corner views
# ======================================================================

# Up to placement the slow corner alone. From the clock tree on, a stage
# sets corners to {slow fast} before sourcing this file, and the
# SRAMs' typical views serve both.
if {![info exists corners]} {
  set corners {slow}
}
set corner_process {slow SS fast FF}

# The kit's fast RVT group ships in two issues; the one that matches the
# slow corner's is read
set library_issue {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

define_corners {*}$corners

# Standard cells first, since the first library sets the units (ps, fF)
foreach corner $corners {
  set process [dict get $corner_process $corner]
  foreach flavour {LVT RVT SLVT} {
    dict for {group issue} $library_issue {
      set found [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_${issue}.lib*]
      if {[llength $found] != 1} {
        error "expected one $process library for $group $flavour, found: $found"
      }
      read_liberty -corner $corner [lindex $found 0]
    }
  }
  foreach master $sram_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}

# ======================================================================
# Design
# ======================================================================

if {[info exists ::env(STAGE_IN)]} {
  read_db $::env(STAGE_IN)
} else {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $sram_masters {
    read_lef $lef_dir/$master.lef
  }
  read_verilog $::env(NETLIST)
  link_design balloch_txas
}

# ======================================================================
# Constraints
# ======================================================================

# A query that matches nothing stops the stage, because the timer only
# warns and the constraint would silently cover nothing
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  if {[info commands unmatched_$command] eq ""} {
    rename $command unmatched_$command
    proc $command {args} [string map [list COMMAND $command] {
      set found [unmatched_COMMAND {*}$args]
      if {$found eq "" && "-quiet" ni $args} {
        error "COMMAND $args matches nothing"
      }
      return $found
    }]
  }
}

source constraints/balloch_txas_func.sdc

# ======================================================================
# Wire estimates and layers
# ======================================================================

source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops IR analysis;
# these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The platform's clock wire estimate is far above the trunk layers
set_wire_rc -clock -layer M5

# Signals stay on M1 to M7, since M8 and M9 carry power. The clock range
# binds the nets above the leaf buffers; leaf nets take the signal
# layers. The floorplan sets them once its tracks exist.
set signal_layers M2-M7
set clock_layers  M6-M7
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Hold repair aims this far past the checks, the 50 ps hold of the
# SRAM inputs included, to cover the step from estimated to extracted
# wires. At the fast corner extraction shortens the paths from the sch*
# inputs to their first registers by up to 12 ps against the global
# route's estimate, and a margin of 10 or 15 ps left 3 to 4 ps there.
set hold_margin 20

# Synthesis bars the same cells; the scan flops may still be resized
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4_ASAP7* DFFLQx4_ASAP7* ICG*}

# ======================================================================
# Stage helpers
# ======================================================================

# Constraint gaps (unconstrained endpoints, unclocked registers, loops)
# end the stage, since the timer reports them only as warnings. The
# resets are bounded by set_max_delay and have no input delay.
#
# A release may name clock pins that are tied off on purpose, each
# pattern with its reason (release setting tied_clocks). Those pins are
# taken out of the unclocked list and written beside the report, with
# the reason; any other gap still ends the stage.
proc check_constraints {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
    -loops -generated_clocks > $report
  set tied [release_setting tied_clocks {}]
  if {[file size $report] > 0 && [llength $tied]} {
    filter_tied_clocks $report $tied
  }
  if {[file size $report] > 0} {
    error "constraint gaps, see $report"
  }
}

proc filter_tied_clocks {report tied} {
  set in [open $report]
  set lines [split [string trimright [read $in] "\n"] "\n"]
  close $in
  set kept {}
  set allowed {}
  set block {}
  foreach line [concat $lines [list "Warning: end"]] {
    if {[string match "Warning:*" $line] || [string match "Error:*" $line]} {
      if {[llength $block]} {
        set header [lindex $block 0]
        set items  [lrange $block 1 end]
        if {[string match "*unclocked register/latch pins*" $header]} {
          set left {}
          foreach item $items {
            set pin [string trim $item]
            set match 0
            foreach {pattern reason} $tied {
              if {[string match $pattern $pin]} {
                lappend allowed "$pin\t$reason"
                set match 1
                break
              }
            }
            if {!$match} {
              lappend left $item
            }
          }
          if {[llength $left]} {
            lappend kept "Warning: There are [llength $left] unclocked register/latch pins."
            lappend kept {*}$left
          }
        } else {
          lappend kept {*}$block
        }
      }
      set block [list $line]
    } else {
      lappend block $line
    }
  }
  set out [open $report w]
  if {[llength $kept]} {
    puts $out [join $kept "\n"]
  }
  close $out
  set out [open [file rootname $report]_tied_clocks.txt w]
  puts $out "Clock pins tied off on purpose, with their reason"
  foreach line $allowed {
    puts $out $line
  }
  close $out
}

# Every supply pin on its net, and both nets whole
proc check_supplies {} {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected, first [lindex $open 0]"
  }
}

# Inner corner of the L in database units, as the floorplan kept it
proc notch_corner {} {
  set block [ord::get_db_block]
  set corner {}
  foreach name {notch_x notch_y} {
    set property [odb::dbIntProperty_find $block $name]
    if {$property eq "NULL"} {
      error "the database holds no $name from the floorplan"
    }
    lappend corner [$property getValue]
  }
  return $corner
}

# Every macro fixed inside the L core, none overlapping another
proc check_macros {} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]
  set margin [expr {[$core xMin] - [$die xMin]}]
  lassign [notch_corner] notch_x notch_y
  set notch_x [expr {$notch_x - $margin}]
  set notch_y [expr {$notch_y - $margin}]
  set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }]
  foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      error "[$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
        || ([$box xMax] > $notch_x && [$box yMax] > $notch_y)} {
      error "[$inst getName] lies outside the core"
    }
    foreach other $macros {
      set next [$other getBBox]
      if {$other ne $inst
          && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
          && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
        error "[$inst getName] overlaps [$other getName]"
      }
    }
  }
}

# Design repair over every net, the scan controls' trees included, which
# the constraints hold constant in both modes
proc repair_design_with_scan_controls {} {
  set controls [get_ports {scan_en scan_mode}]
  unset_case_analysis $controls
  repair_design
  set_case_analysis 0 $controls
}

proc save_stage {name} {
  global build_dir
  write_db  $build_dir/$name.odb
  write_def $build_dir/$name.def
}

# ======================================================================
# Release settings
# ======================================================================

# A later release keeps its own stage settings and steps in a file that
# make names; release 1.0 names none, so its stages take the defaults
# written in the stage scripts and run no step of the file. A setting is
# an element of release_settings, and a step a procedure
# release_step_NAME that the stage runs at the point named NAME.
array set release_settings {}

proc release_setting {name default} {
  global release_settings
  if {[info exists release_settings($name)]} {
    return $release_settings($name)
  }
  return $default
}

proc release_step {name} {
  if {[info commands ::release_step_$name] ne ""} {
    uplevel #0 release_step_$name
  }
}

# Spare cells carry one name prefix, which the stitch, the checks and
# the reports keep apart from the function's cells
proc is_spare {inst} {
  set prefix [release_setting spare_prefix ""]
  expr {$prefix ne "" && [string match $prefix* [$inst getName]]}
}

if {[info exists ::env(RELEASE_SETTINGS)] && $::env(RELEASE_SETTINGS) ne ""} {
  source $::env(RELEASE_SETTINGS)
}
