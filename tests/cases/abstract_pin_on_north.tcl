# ----------------------------------------------------------------------
# abstract_pin_on_north.tcl
# Abstract case: a lane 0 output on the north edge
# ----------------------------------------------------------------------
# expect: ^FAIL  pins +lane0_out:

regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $lef -> box_width box_height
set top    [format %.3f $box_height]
set bottom [format %.3f [expr {$box_height - 0.096}]]
set lef [regsub {(PIN mac0_tvalid\n.*?RECT\s+)[^;]*;} $lef "\\1 100.000 $bottom 100.024 $top ;"]
