# ----------------------------------------------------------------------
# repair_buffers_compare_total_cut.tcl
# Compare case: later Total line without its buffers
# ----------------------------------------------------------------------
# expect: ^FAIL  repair-buffers-compare .*: Total line cannot be parsed

# The Buffers figure of the later report's Total line is cut out
regsub -line {^(Total\s+\d+)\s+\d+} $text(after) {\1} text(after)
