# ----------------------------------------------------------------------
# scan_shift_broken_link.tcl
# Scan shift case: one link of chain 7 skips a flip-flop
# ----------------------------------------------------------------------
# expect: ERROR: .*chain 7, shift

# Position 100 takes its scan input from position 98, so chain 7 is one
# stage short and returns its pattern a cycle early and uninverted
set block  [ord::get_db_block]
set chains [open $::env(PD_DIR)/scan_chains.tsv]
gets $chains
while {[gets $chains line] >= 0} {
  lassign [split $line \t] chain position name
  if {$chain == 7} {
    set member($position) $name
  }
}
close $chains

set source_net [[[$block findInst $member(98)] findITerm QN] getNet]
set scan_input [[$block findInst $member(100)] findITerm SI]
$scan_input disconnect
$scan_input connect $source_net
