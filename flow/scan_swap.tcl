# ----------------------------------------------------------------------
# scan_swap.tcl
# Plain flip-flops swapped for their scan twins
# ----------------------------------------------------------------------

source flow/setup.tcl

set block   [ord::get_db_block]
set library [ord::get_db]

# The scan twin has two more pins, so the instance is made anew under
# its own name and joined to the same nets; SE and SI wait for the
# stitch. Flip-flops with an asynchronous clear have no scan twin in the
# kit and stay out of the chains.
set swapped  0
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFFHQNx[0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> plain flavour]} {
    set twin [$library findMaster [dict get $scan_twins $plain]_ASAP7_75t_$flavour]
    set name [$inst getName]
    set links {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend links [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $links {
      [$inst findITerm $pin] connect $net
    }
    incr swapped
  } elseif {[regexp {^DFFASRHQN} $master_name]} {
    lappend unscanned [$inst getName]
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    error "[$inst getName] ($master_name) has no scan twin"
  }
}

# A release may add cells here, after the swap and before placement
release_step after_scan_swap

check_supplies

set report [open $build_dir/reports/scan_swap.txt w]
puts $report [format "%-28s %8d" "flip-flops swapped" $swapped]
puts $report [format "%-28s %8d" "left unscanned" [llength $unscanned]]
foreach name [lsort -dictionary $unscanned] {
  puts $report "  $name"
}
close $report

save_stage 3_scan
