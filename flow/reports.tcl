# ----------------------------------------------------------------------
# reports.tcl
# Timing, clock and cell reports of a stage
# ----------------------------------------------------------------------

# Every pin of the clock networks from the clock ports through tree
# buffers and clock gates to the sinks
proc clock_tree_pins {} {
  set block [ord::get_db_block]
  set pins  {}
  set nets  {}
  foreach port {core_clk mgmt_clk} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm getIoType] ne "INPUT"} continue
      if {[regexp {^(BUF|INV|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

# Worst rise or fall slew at a pin in one corner
proc pin_slew {pin corner} {
  with_output_to_variable text [list report_slews -corner $corner -digits 2 $pin]
  set worst 0.0
  foreach {- low high} [regexp -all -inline {([0-9.]+):([0-9.]+)} $text] {
    set worst [expr {max($worst, $high)}]
  }
  return $worst
}

proc clock_slew_report {file} {
  global corners
  set limit 50.0
  set report [open $file w]
  puts $report [format "%-8s %8s %10s %10s  %s" Corner Pins "Worst (ps)" "Over $limit" "Worst pin"]
  set over {}
  set pins [clock_tree_pins]
  foreach corner $corners {
    set worst 0.0
    set worst_pin ""
    set count 0
    foreach pin $pins {
      set slew [pin_slew $pin $corner]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $pin
      }
      if {$slew > $limit} {
        incr count
        lappend over [list $corner $pin $slew]
      }
    }
    puts $report [format "%-8s %8d %10.1f %10d  %s" $corner [llength $pins] $worst $count $worst_pin]
  }
  foreach entry $over {
    puts $report [format "  over  %-6s %-60s %6.1f" {*}$entry]
  }
  close $report
}

# Standard cells without taps and fill, and their share in SLVT
proc cell_counts {} {
  set cells 0
  set slvt  0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  list $cells $slvt
}

proc stage_reports {stage} {
  global build_dir corners
  set prefix $build_dir/reports/$stage

  report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > ${prefix}_setup.txt
  foreach corner $corners {
    report_checks -path_delay min -group_path_count 5 -corner $corner -format full_clock_expanded \
      -digits 1 > ${prefix}_hold_$corner.txt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
    > ${prefix}_design_rules.txt
  report_clock_skew -digits 1 > ${prefix}_clock.txt
  report_clock_skew -hold -digits 1 >> ${prefix}_clock.txt
  foreach corner $corners {
    report_clock_latency -corner $corner -digits 1 >> ${prefix}_clock.txt
  }
  clock_slew_report ${prefix}_clock_slew.txt

  lassign [cell_counts] cells slvt
  set summary [open ${prefix}_summary.txt w]
  foreach corner $corners {
    puts $summary [format "%-28s %10.1f" "setup worst $corner (ps)" [worst_slack -max -corner $corner]]
    puts $summary [format "%-28s %10.1f" "setup TNS $corner (ps)" [total_negative_slack -max -corner $corner]]
    puts $summary [format "%-28s %10.1f" "hold worst $corner (ps)" [worst_slack -min -corner $corner]]
    puts $summary [format "%-28s %10.1f" "hold TNS $corner (ps)" [total_negative_slack -min -corner $corner]]
  }
  puts $summary [format "%-28s %10d" "standard cells" $cells]
  puts $summary [format "%-28s %10.1f" "SLVT cells (%)" [expr {100.0 * $slvt / $cells}]]
  close $summary
}
