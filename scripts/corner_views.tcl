# ----------------------------------------------------------------------
# corner_views.tcl
# Liberty views of one corner for the checks
# ----------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

# The kit's fast RVT group ships in two issues; the one that matches the
# other corners is read
set library_issue {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

# Standard cells first, since the first library sets the units (ps, fF).
# The macros have a typical view only, which serves every corner.
proc read_corner_views {corner {scene ""}} {
  global lib_dir library_issue
  foreach flavour {LVT RVT SLVT} {
    dict for {group issue} $library_issue {
      set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${issue}.lib*]
      if {[llength $found] != 1} {
        error "expected one $corner library for $group $flavour, found: $found"
      }
      read_liberty {*}[expr {$scene eq "" ? {} : [list -corner $scene]}] [lindex $found 0]
    }
  }
  foreach master {fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeram7_128x64} {
    read_liberty {*}[expr {$scene eq "" ? {} : [list -corner $scene]}] $lib_dir/$master.lib
  }
}
