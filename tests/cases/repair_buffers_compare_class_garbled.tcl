# ----------------------------------------------------------------------
# repair_buffers_compare_class_garbled.tcl
# Compare case: earlier class line with grouped digits
# ----------------------------------------------------------------------
# expect: ^FAIL  repair-buffers-compare .*: class line cannot be parsed: "lane crossover

# The lane crossover's buffers written as 1,185 instead of 1185
regsub -line {^(lane crossover\s+\d+\s+)(\d)(\d{3}) } $text(before) {\1\2,\3 } text(before)
