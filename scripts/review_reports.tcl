# ----------------------------------------------------------------------
# review_reports.tcl
# Timing reports for the design review's minor findings
# ----------------------------------------------------------------------

read_db $::env(CHECK_DB)

set folder $::env(CHECK_REPORT_DIR)
set block  [ord::get_db_block]

source scripts/corner_views.tcl
read_corner_views SS

# ======================================================================
# Parasitics and constraints
# ======================================================================

# A routed layout has its tree and is extracted; a placed one is timed
# with ideal clocks on placement estimates
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $platform_dir/setRC.tcl
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  set parasitics "extracted from the routed layout, propagated clocks"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement, ideal clocks"
}
set ::clock_tree_built $routed
read_sdc constraints/balloch_txas_func.sdc

proc heading {file title} {
  global parasitics
  puts $file $title
  puts $file "Layout      $::env(CHECK_DB)"
  puts $file "Timing      SS, 0.63 V, 100 C, mode func, grade derates"
  puts $file "Parasitics  $parasitics"
  puts $file ""
}

proc append_line {path text} {
  set file [open $path a]
  puts $file $text
  close $file
}

proc slack_of {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    return "-"
  }
  format %.1f [get_property [lindex $paths 0] slack]
}

# ======================================================================
# R1, R12: MAC ready fan-out
# ======================================================================

set out [open $folder/mac_tready_paths.txt w]
heading $out "MAC ready fan-out to the output slices (R1, R12)"
puts $out [format "%-12s %10s %12s %12s" Port Endpoints "Setup (ps)" "Hold (ps)"]
foreach port {mac0_tready mac1_tready} {
  set endpoints [get_fanout -from [get_ports $port] -endpoints_only]
  puts $out [format "%-12s %10d %12s %12s" $port [llength $endpoints] \
    [slack_of -from [get_ports $port] -path_delay max] \
    [slack_of -from [get_ports $port] -path_delay min]]
}
close $out
foreach port {mac0_tready mac1_tready} {
  append_line $folder/mac_tready_paths.txt "\nWorst setup paths from $port"
  report_checks -from [get_ports $port] -path_delay max -group_path_count 3 \
    -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 -format full_clock_expanded \
    >> $folder/mac_tready_paths.txt
}

# ======================================================================
# R12: port groups
# ======================================================================

set groups {
  "sch* data inputs"    {input  {sch0_tdata* sch0_tkeep* sch0_tlast sch0_tuser* sch0_tvalid
                                 sch1_tdata* sch1_tkeep* sch1_tlast sch1_tuser* sch1_tvalid}}
  "sch*_tready"         {output {sch0_tready sch1_tready}}
  "mac* data outputs"   {output {mac0_tdata* mac0_tkeep* mac0_tlast mac0_tuser* mac0_tvalid
                                 mac1_tdata* mac1_tkeep* mac1_tlast mac1_tuser* mac1_tvalid}}
  "mac*_tready"         {input  {mac0_tready mac1_tready}}
  "reg_* inputs"        {input  {reg_req reg_we reg_addr* reg_wdata*}}
  "reg_ack, reg_rdata"  {output {reg_ack reg_rdata*}}
}

set out [open $folder/port_groups.txt w]
heading $out "Timing of each port group (R12)"
puts $out [format "%-20s %-7s %6s %12s %12s" Group Side Ports "Setup (ps)" "Hold (ps)"]
dict for {group entry} $groups {
  lassign $entry side patterns
  set ports [get_ports $patterns]
  set key [expr {$side eq "input" ? "-from" : "-to"}]
  puts $out [format "%-20s %-7s %6d %12s %12s" $group $side [llength $ports] \
    [slack_of $key $ports -path_delay max] [slack_of $key $ports -path_delay min]]
}
close $out
dict for {group entry} $groups {
  lassign $entry side patterns
  set key [expr {$side eq "input" ? "-from" : "-to"}]
  append_line $folder/port_groups.txt "\nWorst setup path, $group"
  report_checks $key [get_ports $patterns] -path_delay max -group_path_count 1 \
    -fields {fanout cap slew} -digits 1 -format full_clock_expanded >> $folder/port_groups.txt
}

# ======================================================================
# R10: SRAM read arc
# ======================================================================

# One read bit of each macro kind; the read arc carries the SRAM derate
# of 1.144 on its 218 ps view
set out [open $folder/sram_read_arc.txt w]
heading $out "SRAM read arc after the late derate (R10)"
puts $out [format "%-18s %-50s %12s %12s" Macro Pin "Arc (ps)" "Setup (ps)"]
set reports {}
foreach master {fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeram7_128x64} {
  set macro    [lindex [get_cells -hierarchical -filter "ref_name == $master"] 0]
  set read_pin [lindex [get_pins -of_objects $macro -filter "lib_pin_name =~ rd_out*"] 0]
  set path     [lindex [find_timing_paths -through $read_pin -path_delay max -group_path_count 1] 0]

  # The arc is the Delay column on the read pin's line of the path
  with_output_to_variable text [list report_checks -through $read_pin -path_delay max \
    -group_path_count 1 -fields {cap slew} -digits 1 -format full_clock_expanded]
  set arc "-"
  foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    set at [lsearch -exact $words [get_full_name $read_pin]]
    if {$at >= 3 && [lindex $words [expr {$at - 1}]] in {^ v}} {
      set arc [lindex $words [expr {$at - 3}]]
      break
    }
  }
  puts $out [format "%-18s %-50s %12s %12.1f" $master [get_full_name $read_pin] $arc [get_property $path slack]]
  lappend reports $read_pin
}
close $out
foreach read_pin $reports {
  append_line $folder/sram_read_arc.txt "\nWorst setup path through [get_full_name $read_pin]"
  report_checks -through $read_pin -path_delay max -group_path_count 1 \
    -fields {cap slew} -digits 1 -format full_clock_expanded >> $folder/sram_read_arc.txt
}

puts "review reports written to $folder"
