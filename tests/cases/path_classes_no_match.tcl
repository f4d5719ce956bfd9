# ----------------------------------------------------------------------
# path_classes_no_match.tcl
# Path class case: a rewrite pattern that matches nothing
# ----------------------------------------------------------------------
# expect: ^FAIL  path-classes class "lane shifter and rewrite": u_lane\*\.u_rewriter\.\* matches nothing

# The rewrite named as a renamed instance would be
dict set classes "lane shifter and rewrite" {
  {-to {u_lane*.u_rewriter.*}}
}
