# ----------------------------------------------------------------------
# synth.tcl
# gatesyn synthesis of balloch_txas at the slow corner
# ----------------------------------------------------------------------

# Views, barred cells, constraints and threads come from tools/tools.mk
set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]

set_thread_count $::env(SYNTH_THREADS)

# ======================================================================
# Kit views
# ======================================================================

# Standard cells first, since the first library sets the units (ps, fF)
read_liberty {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SRAM_LIBS)
read_lef     {*}$::env(SYNTH_LEFS)

set_dont_use $::env(SYNTH_DONT_USE)

# ======================================================================
# Design
# ======================================================================

# Registers stay as written, with their own polarity, so that the
# netlist pairs with the RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n mgmt_rst_n}

read_rtl -top balloch_txas -ignore_assertions {*}$sources
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival, so the
# registers are taken to be clocked at the source
set_clock_latency 0 [all_clocks]

# Paths between registers get 5% beyond the grade's derate, as room for
# what placement and routing lose. The leakage price of the leakiest
# twin is the lever on the SLVT share, which must stay under a quarter.
set_layout_estimate -figures [list derate 0.05 leak_price $::env(SYNTH_LEAK_PRICE)]

synthesize -stages $out_dir/stages

# ======================================================================
# Results
# ======================================================================

write_netlist         $out_dir/balloch_txas.v
write_register_record $out_dir/registers.tsv

report_results                        > $out_dir/results.txt
report_checks -path_count 20          > $out_dir/setup_paths.txt
report_check_types -violators         > $out_dir/design_rules.txt
report_estimate -path_count 4         > $out_dir/estimate.txt
report_cell_usage -flat               > $out_dir/cell_usage.txt

# Cell count by kind and threshold flavour
set total 0
set area  [dict create standard 0.0 macro 0.0]
set kinds   [dict create flop 0 buffer 0 inverter 0 clock_gate 0 tie 0 macro 0 logic 0]
set flavour [dict create L 0 R 0 SL 0]
set types   [dict create]
foreach cell [get_cells *] {
  set type [get_property $cell ref_name]
  incr total
  dict incr types $type

  if {[get_property $cell is_macro]} {
    dict incr kinds macro
    dict set area macro [expr {[dict get $area macro] + [get_property $cell area]}]
    continue
  }
  dict set area standard [expr {[dict get $area standard] + [get_property $cell area]}]

  set lib_cell [get_lib_cells */$type]
  if {[string match ICG* $type]} {
    dict incr kinds clock_gate
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $type]} {
    dict incr kinds flop
  } elseif {[string match TIE* $type]} {
    dict incr kinds tie
  } elseif {[get_property $lib_cell is_buffer]} {
    dict incr kinds buffer
  } elseif {[get_property $lib_cell is_inverter]} {
    dict incr kinds inverter
  } else {
    dict incr kinds logic
  }

  if {[regexp {_ASAP7_75t_(L|R|SL)$} $type -> suffix]} {
    dict incr flavour $suffix
  }
}

set standard [expr {$total - [dict get $kinds macro]}]
set report [open $out_dir/cell_count.txt w]
puts $report [format "%-24s %10s" "Group" "Cells"]
puts $report [format "%-24s %10d" "all cells" $total]
puts $report [format "%-24s %10d" "standard cells" $standard]
dict for {kind count} $kinds {
  puts $report [format "%-24s %10d" $kind $count]
}
puts $report [format "%-24s %10d" "without buffers, ties" \
  [expr {$standard - [dict get $kinds buffer] - [dict get $kinds tie]}]]
puts $report ""
puts $report [format "%-24s %10s %8s" "Flavour" "Cells" "Share"]
foreach suffix {L R SL} name {LVT RVT SLVT} {
  set count [dict get $flavour $suffix]
  puts $report [format "%-24s %10d %7.1f%%" $name $count [expr {100.0 * $count / max($standard, 1)}]]
}
puts $report ""
puts $report [format "%-24s %12s" "Area" "um2"]
dict for {kind value} $area {
  puts $report [format "%-24s %12.1f" $kind $value]
}
puts $report ""
puts $report [format "%-32s %10s" "Cell" "Count"]
foreach type [lsort [dict keys $types]] {
  puts $report [format "%-32s %10d" $type [dict get $types $type]]
}
close $report
