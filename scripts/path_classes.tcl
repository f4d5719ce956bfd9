# ----------------------------------------------------------------------
# path_classes.tcl
# Worst setup and hold path of each path class
# ----------------------------------------------------------------------

read_db $::env(CHECK_DB)

set corner $::env(CHECK_CORNER)
set folder $::env(CHECK_REPORT_DIR)
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]

# Setup at the slow corner and hold at the fast one, in a session each,
# because the timer may mix corners that are loaded together. The fast
# session runs second and writes the report from both records.
set checks {SS max FF min}
if {![dict exists $checks $corner]} {
  error "CHECK_CORNER must be SS or FF, not \"$corner\""
}
set delay [dict get $checks $corner]

# ======================================================================
# Classes
# ======================================================================

# A class is one or more searches, and its worst path is the worst of
# them. A pattern names registers or macro instances, or gives
# macro:MASTER, in:PORTS, out:PORTS or clock:NAME. A register named
# after -to stands for its D pin, so that scan links stay out.
#
# The SRAM read, the compare and the verdict take a cycle each, as do
# the counter read, add and write, so those classes list the registers
# of every stage at both ends.
set classes {
  "lane shifter and rewrite" {
    {-to {u_lane*.u_rewrite.*}}
    {-from {u_lane*.u_hold.*} -to {u_lane*.u_verdict_fifo.*}}
  }
  "MAC compare to verdict" {
    {-from {macro:fakeram_256x64 u_lookup.entry_mac_hit* u_lookup.check_spoof_pass*}
     -to   {u_lookup.entry_mac_hit* u_lookup.check_spoof_pass* u_lookup.l*_vd_kind*}}
  }
  "lookup read to verdict FIFO" {
    {-from {macro:fakeram7_256x32 macro:fakeram_256x128 u_lookup.entry_vlan_hit*
            u_lookup.entry_policy* u_lookup.entry_frame* u_lookup.entry_lane*
            u_lookup.check_* u_lookup.l*_vd_*}
     -to   {u_lookup.entry_vlan_hit* u_lookup.entry_policy* u_lookup.check_*
            u_lookup.l*_vd_* u_lane*.u_verdict_fifo.*}}
  }
  "counter read-add-write" {
    {-from {macro:fakeram7_128x64 u_counters*.data_* u_counters*.sum_*
            u_counters*.forward_* u_counters*.add_bytes*}
     -to   {u_counters*.data_* u_counters*.sum_* macro:fakeram7_128x64}}
  }
  "register crossing" {
    {-from {clock:mgmt_clk} -to {clock:core_clk}}
    {-from {clock:core_clk} -to {clock:mgmt_clk}}
  }
  "sch inputs"  {{-from {in:sch*}}}
  "sch outputs" {{-to {out:sch*}}}
  "mac inputs"  {{-from {in:mac*}}}
  "mac outputs" {{-to {out:mac*}}}
  "reg inputs"  {{-from {in:reg_*}}}
  "reg outputs" {{-to {out:reg_*}}}
}

# Classes without a hold relation, and the constraint that removes it
set no_hold {
  "register crossing" "set_false_path -hold between the clocks"
}

# A test case edits the layout or the classes here, before the timing
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

proc fail {text} {
  puts "FAIL  path-classes $text"
  error "path class report failed"
}

# ======================================================================
# Libraries, parasitics and constraints
# ======================================================================

source scripts/corner_views.tcl
read_corner_views $corner

# Voltage and temperature of the first cell library
set conditions [sta::LibertyLibrary_default_operating_conditions [lindex [get_libs *] 0]]
set corner_text [format "%s, %.2f V, %.0f C" $corner \
  [sta::OperatingConditions_voltage $conditions] [sta::OperatingConditions_temperature $conditions]]

# A routed layout is extracted and has its tree; a placed one is timed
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
  set parasitics "extracted from the routed layout with the kit's rcx rules, propagated clocks"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement, ideal clocks"
}

# The derates are recorded as the constraints apply them
rename set_timing_derate applied_set_timing_derate
proc set_timing_derate {args} {
  global derates
  set value   [lsearch -inline -regexp $args {^[0-9.]+$}]
  set objects [lindex $args end]
  set kind    [expr {"-cell_delay" in $args ? "cells" : "nets"}]
  set side    [expr {"-early" in $args ? "early" : "-late" in $args ? "late" : "early and late"}]
  if {$objects eq $value || [string match -* $objects]} {
    set label "all $kind"
  } else {
    set label [join [lmap object $objects {get_name $object}] " "]
  }
  dict lappend derates $label "$side $value"
  applied_set_timing_derate {*}$args
}
set derates {}
set ::clock_tree_built $routed
set constraints constraints/balloch_txas_func.sdc
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
  set constraints $::env(CHECK_SDC)
}
read_sdc $constraints
if {![dict size $derates]} {
  fail "the constraints apply no derate"
}

# ======================================================================
# Search
# ======================================================================

proc class_objects {class key patterns} {
  set found {}
  foreach pattern $patterns {
    switch -glob -- $pattern {
      macro:* {set objects [get_cells -quiet -filter "ref_name == [string range $pattern 6 end]" *]}
      in:*    {set objects [get_ports -quiet -filter "direction == input" [string range $pattern 3 end]]}
      out:*   {set objects [get_ports -quiet -filter "direction == output" [string range $pattern 4 end]]}
      clock:* {set objects [get_clocks -quiet [string range $pattern 6 end]]}
      default {
        set objects [get_cells -quiet $pattern]
        if {$key eq "-to" && [llength $objects]} {
          set objects [get_pins -quiet -of_objects $objects -filter "lib_pin_name == D"]
        }
      }
    }
    if {![llength $objects]} {
      fail "class \"$class\": $pattern matches nothing"
    }
    lappend found {*}$objects
  }
  return $found
}

proc worst_path {class searches} {
  global delay
  set worst ""
  foreach search $searches {
    set arguments {}
    foreach {key patterns} $search {
      lappend arguments $key [class_objects $class $key $patterns]
    }
    foreach path [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
  }
  return $worst
}

# ======================================================================
# Path report and its reading
# ======================================================================

# Input pins are listed, so that every wire shows its own delay
proc path_report {path} {
  global delay
  with_output_to_variable text [list report_checks \
    -from [get_property $path startpoint] -to [get_property $path endpoint] \
    -path_delay $delay -group_path_count 1 -fields {input_pins fanout cap slew} -digits 1 \
    -format full_clock_expanded]
  string trim $text \n
}

set known_labels {
  {^clock \S+ \((rise|fall) edge\)$}
  {^clock source latency$}
  {^clock network delay \((ideal|propagated)\)$}
  {^(input|output) external delay$}
  {^data (arrival|required) time$}
  {^clock uncertainty$}
  {^clock reconvergence pessimism$}
  {^library (setup|hold|recovery|removal) time$}
  {^(max|min)_delay$}
  {^slack \((MET|VIOLATED)\)$}
}

# Center of a pin or port in um
proc pin_location {name} {
  global block dbu
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "no pin $name in the layout"
  }
  if {[get_property $pin is_port]} {
    set shape [$block findBTerm $name]
  } else {
    set shape [sta::sta_to_db_pin $pin]
  }
  set box [$shape getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Launch, data path cell by cell, and capture, from the report of one
# path. A line of any other form ends the run.
proc read_report {text} {
  global known_labels
  set facts [dict create start "" end "" start_kind register launch_latency 0.0 \
    capture_latency 0.0 edge 0.0 pessimism 0.0 start_arc 0.0 external_kind "" external 0.0 \
    margin 0.0 levels 0 buffers 0 adders 0 gate_chain 0 logic 0.0 buffer_delay 0.0 wire_delay 0.0 \
    wire_length 0.0 fanout 0 arrival "" slack ""]
  set section header
  set in_data 0
  set gate_run 0
  set previous_pin ""
  foreach line [split $text \n] {
    if {[string trim $line] eq "" || [regexp {^-+$} $line]} continue
    if {[regexp {^(Start|End)point: (\S+)} $line -> key name]} {
      dict set facts [string tolower $key] $name
      if {$key eq "Start" && [string match "*(input port*" $line]} {
        dict set facts start_kind port
      }
      continue
    }
    if {[regexp {^\s+\(.*\)$} $line] || [regexp {^(Path Group|Path Type|Corner):} $line]
        || [regexp {^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$} $line]} {
      continue
    }

    # Leading numbers, then the description
    set numbers {}
    set rest [string trim $line]
    while {[regexp {^(-?[0-9]+(\.[0-9]+)?)(\s+(.*))?$} $rest -> number - - tail]} {
      lappend numbers $number
      set rest $tail
    }
    if {![llength $numbers]} {
      fail "cannot read the report line \"$line\""
    }
    set time  [lindex $numbers end]
    set step  [expr {[llength $numbers] > 1 ? [lindex $numbers end-1] : 0.0}]
    set start [dict get $facts start]

    if {[regexp {^[\^v] (\S+) \((\S+)\)$} $rest -> pin cell]} {
      if {[llength $numbers] ni {1 3 5}} {
        fail "cannot read the report line \"$line\""
      }
      set driver [expr {[llength $numbers] == 5 && $cell ni {in out}}]
      if {$section eq "header"} {
        set section arrival
      }
      if {$section eq "required"} {
        dict set facts capture_latency [expr {$time - [dict get $facts edge]}]
      } elseif {!$in_data && $driver && [string first "$start/" $pin] == 0} {
        # Clock to output of the launching register or macro
        set in_data 1
        dict set facts start_arc $step
        if {[string match fakeram* $cell]} {
          dict set facts start_kind SRAM
        }
        dict set facts fanout [lindex $numbers 0]
        set previous_pin $pin
      } elseif {!$in_data && $pin eq $start && $cell eq "in"} {
        set in_data 1
        dict set facts wire_delay $step
        set previous_pin $pin
      } elseif {!$in_data} {
        dict set facts launch_latency $time
      } elseif {$driver} {
        dict incr facts levels
        if {[string match BUF* $cell]} {
          dict incr facts buffers
          dict set facts buffer_delay [expr {[dict get $facts buffer_delay] + $step}]
        } else {
          dict set facts logic [expr {[dict get $facts logic] + $step}]
        }
        if {[regexp {^(FA|HA|MAJ)} $cell]} {
          dict incr facts adders
        }
        if {[regexp {^(N?AND|N?OR)[2-5]x} $cell]} {
          incr gate_run
          dict set facts gate_chain [expr {max([dict get $facts gate_chain], $gate_run)}]
        } elseif {![string match BUF* $cell]} {
          set gate_run 0
        }
        dict set facts fanout [expr {max([dict get $facts fanout], [lindex $numbers 0])}]
        set previous_pin $pin
      } else {
        # Wire into a cell input or an output port
        dict set facts wire_delay [expr {[dict get $facts wire_delay] + $step}]
        lassign [pin_location $previous_pin] x0 y0
        lassign [pin_location $pin] x1 y1
        dict set facts wire_length [expr {[dict get $facts wire_length] + abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      continue
    }

    regsub {^[\^v] } $rest "" label
    set known 0
    foreach pattern $known_labels {
      if {[regexp $pattern $label]} {
        set known 1
      }
    }
    if {!$known} {
      fail "cannot read the report line \"$line\""
    }
    switch -regexp -- $label {
      {^clock \S+ \((rise|fall) edge\)$} {
        if {$section eq "header"} {
          set section arrival
        } else {
          set section required
          dict set facts edge $time
        }
      }
      {^(max|min)_delay$} {
        set section required
        dict set facts edge $time
      }
      {^(input|output) external delay$} {
        if {$section eq "header"} {
          set section arrival
        }
        dict set facts external_kind [lindex $label 0]
        dict set facts external [expr {abs($step)}]
      }
      {^data arrival time$} {
        if {$section eq "arrival"} {
          dict set facts arrival $time
        }
      }
      {^clock reconvergence pessimism$} {
        dict set facts pessimism $step
      }
      {^library (setup|hold|recovery|removal) time$} {
        dict set facts margin [expr {abs($step)}]
      }
      {^slack } {
        dict set facts slack $time
      }
    }
  }
  if {!$in_data || [dict get $facts arrival] eq "" || [dict get $facts slack] eq ""} {
    fail "the report from [dict get $facts start] has no data path, arrival or slack"
  }
  return $facts
}

# Fan-out worth naming in the limit
set fanout_note 16

proc plural {count word} {
  expr {$count == 1 ? "1 $word" : "$count ${word}s"}
}

# What limits the path, from its largest parts
proc limit_text {facts} {
  global delay fanout_note
  dict with facts {}
  set skew [expr {$capture_latency + $pessimism - $launch_latency}]

  if {$delay eq "min"} {
    set text [format "data path %.0f ps through %s" [expr {$arrival - $launch_latency}] [plural $levels cell]]
    if {$buffers} {
      append text " ([plural $buffers buffer])"
    }
    if {$start_kind eq "port"} {
      append text [format ", input delay %.0f ps" $external]
    } else {
      append text [format ", capture clock %+d ps" [expr {round($skew)}]]
    }
    if {$margin > 0} {
      append text [format ", hold time %.0f ps" $margin]
    }
    return $text
  }

  set parts {}
  switch $start_kind {
    SRAM     {lappend parts [list $start_arc [format "SRAM clock-to-output %.0f ps" $start_arc]]}
    register {lappend parts [list $start_arc [format "clock-to-output %.0f ps" $start_arc]]}
  }
  if {$external_kind ne ""} {
    lappend parts [list $external [format "%s delay %.0f ps" $external_kind $external]]
  }
  if {$logic > 0} {
    set text [format "%s of logic %.0f ps" [plural [expr {$levels - $buffers}] level] $logic]
    if {$adders > 1} {
      append text " (carry chain of $adders full adders)"
    } elseif {$gate_chain >= 6} {
      append text " (chain of $gate_chain AND and OR gates)"
    }
    lappend parts [list $logic $text]
  }
  set interconnect [expr {$wire_delay + $buffer_delay}]
  if {$interconnect > 0} {
    set text [format "wire of %.0f um" $wire_length]
    if {$buffers} {
      append text " with [plural $buffers buffer]"
    }
    lappend parts [list $interconnect [format "%s %.0f ps" $text $interconnect]]
  }
  set parts [lsort -real -decreasing -index 0 $parts]
  set text [join [lmap part [lrange $parts 0 1] {lindex $part 1}] ", "]
  if {$fanout >= $fanout_note} {
    append text ", fan-out up to $fanout"
  }
  if {$start_kind ne "port" && $external_kind eq "" && $skew < -30} {
    append text [format ", capture clock %.0f ps early" [expr {-$skew}]]
  }
  return $text
}

# Registers without the suffix that synthesis appends
proc short_name {name} {
  regsub {\$_[A-Z0-9_]+_$} $name ""
}

# ======================================================================
# Session records
# ======================================================================

# One field list a line, tab separated
proc record_line {fields} {
  join [lmap field $fields {string map {\t " " \n " "} $field}] \t
}

proc read_record {path} {
  if {![file exists $path]} {
    fail "$path is missing"
  }
  set record [dict create rows {} reports {}]
  set file [open $path]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set fields [split $line \t]
    switch -- [lindex $fields 0]:[llength $fields] {
      layout:2 - corner:2 - derates:2 - parasitics:2 {
        dict set record [lindex $fields 0] [lindex $fields 1]
      }
      row:8 {
        dict lappend record rows [lrange $fields 1 end]
      }
      report:3 {
        dict lappend record reports [lindex $fields 1] [lindex $fields 2]
      }
      default {
        fail "cannot read line $number of $path: \"$line\""
      }
    }
  }
  close $file
  foreach key {layout corner derates parasitics} {
    if {![dict exists $record $key]} {
      fail "$path has no $key line"
    }
  }
  if {![llength [dict get $record rows]]} {
    fail "$path has no rows"
  }
  return $record
}

# Start and end on the first line of a row, the limit on the second
proc write_table {out rows} {
  set widths {5 5 7 6}
  set text_width 18
  foreach row $rows {
    foreach column {0 1 2 3} {
      lset widths $column [expr {max([lindex $widths $column], [string length [lindex $row $column]])}]
    }
    lassign $row - - - - start end limit
    set text_width [expr {max($text_width, [string length "$start -> $end"], [string length $limit])}]
  }
  set format [format "%%-%ds  %%%ds  %%%ds  %%%ds  %%s" {*}$widths]
  puts $out [format $format Class Slack Arrival Levels "Start -> end, limit"]
  puts $out [string repeat - [expr {[tcl::mathop::+ {*}$widths] + 8 + $text_width}]]
  foreach row $rows {
    lassign $row class slack arrival levels start end limit
    if {$start eq "-"} {
      puts $out [format $format $class $slack $arrival $levels $limit]
      continue
    }
    puts $out [format $format $class $slack $arrival $levels "$start -> $end"]
    puts $out [format $format "" "" "" "" $limit]
  }
}

# ======================================================================
# Worst paths
# ======================================================================

set rows    {}
set reports {}
foreach {class searches} [concat [list "all paths" {{}}] $classes] {
  set worst [worst_path $class $searches]
  if {$worst eq ""} {
    if {$delay eq "min" && [dict exists $no_hold $class]} {
      lappend rows [list $class - - - - - "not timed, [dict get $no_hold $class]"]
      continue
    }
    fail "class \"$class\" matches no [expr {$delay eq "max" ? "setup" : "hold"}] path"
  }
  set text  [path_report $worst]
  set facts [read_report $text]
  if {abs([dict get $facts slack] - [get_property $worst slack]) > 0.1} {
    fail "the report of class \"$class\" shows another path than the search found"
  }
  lappend rows [list $class [format %.1f [dict get $facts slack]] [format %.1f [dict get $facts arrival]] \
    [dict get $facts levels] [short_name [dict get $facts start]] [short_name [dict get $facts end]] \
    [limit_text $facts]]
  lappend reports $class $text
}

# Objects with equal derates share one entry
set grouped {}
dict for {label values} $derates {
  dict lappend grouped [join $values { }] $label
}
set derate_text {}
dict for {values labels} $grouped {
  lappend derate_text "[join $labels { }] $values"
}
file mkdir $folder
set record [open $folder/path_classes_$corner.tsv w]
puts $record [record_line [list layout "$::env(CHECK_DB) [file mtime $::env(CHECK_DB)]"]]
puts $record [record_line [list corner $corner_text]]
puts $record [record_line [list derates [join $derate_text {; }]]]
puts $record [record_line [list parasitics $parasitics]]
foreach row $rows {
  puts $record [record_line [concat row $row]]
}
foreach {class text} $reports {
  foreach line [split $text \n] {
    puts $record [record_line [list report $class $line]]
  }
}
close $record

# ======================================================================
# Report from both sessions
# ======================================================================

if {$corner eq "FF"} {
  set setup [read_record $folder/path_classes_SS.tsv]
  set hold  [read_record $folder/path_classes_FF.tsv]
  if {[dict get $setup layout] ne [dict get $hold layout]} {
    fail "the setup record comes from [dict get $setup layout], not [dict get $hold layout]"
  }
  if {[dict get $setup derates] ne [dict get $hold derates]} {
    fail "the two sessions applied different derates"
  }

  set out [open $folder/path_classes.txt w]
  puts $out "Worst paths by class"
  puts $out "Layout      $::env(CHECK_DB)"
  puts $out "Mode        func, $constraints"
  puts $out "Setup       [dict get $setup corner], a session of its own"
  puts $out "Hold        [dict get $hold corner], a session of its own"
  puts $out "Derates     [dict get $setup derates]"
  puts $out "Parasitics  [dict get $setup parasitics]"
  puts $out ""
  puts $out "Times are in ps. Levels counts the cells between the launching and the capturing pin."
  puts $out ""
  puts $out "The worst setup path of each class at SS is given below."
  puts $out ""
  write_table $out [dict get $setup rows]
  puts $out ""
  puts $out "The worst hold path of each class at FF is given below."
  puts $out ""
  write_table $out [dict get $hold rows]
  puts $out ""
  puts $out "Each class takes the worst path of its searches. Cells are named by pattern, a register"
  puts $out "after -to by its D pin, macro: gives a master, in: and out: ports by direction, and"
  puts $out "clock: a clock."
  puts $out ""
  foreach {class searches} $classes {
    set lines [lmap search $searches {regsub -all {\s+} [string trim $search] " "}]
    puts $out [format "  %-28s %s" $class [join $lines "\n  [string repeat " " 28] "]]
  }
  foreach {label record} [list Setup $setup Hold $hold] {
    set current ""
    foreach {class line} [dict get $record reports] {
      if {$class ne $current} {
        puts $out ""
        puts $out [string repeat = 72]
        puts $out "$label path, $class"
        puts $out [string repeat = 72]
        puts $out ""
        set current $class
      }
      puts $out $line
    }
  }
  close $out
}

if {$corner eq "FF"} {
  puts "path classes: report written to $folder/path_classes.txt"
} else {
  puts "path classes: setup record written to $folder/path_classes_SS.tsv"
}
