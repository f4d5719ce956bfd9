# ----------------------------------------------------------------------
# abstract_notch_pin_blocked.tcl
# Abstract case: obstruction closing one notch pin
# ----------------------------------------------------------------------
# expect: ^FAIL  access +lane0_out:

# An M4 obstruction within the layer's spacing of mac0_tvalid's pin, as
# the writer's own obstruction stood before it was cut around the pins
regexp {PIN mac0_tvalid\n.*?RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $lef -> x0 y0 x1 y1
set lef [regsub {\n(\s*)OBS\s*\n} $lef \
  "\n\\1OBS\n    LAYER M4 ;\n      RECT  [expr {$x0 - 1.0}] [expr {$y1 + 0.03}] $x1 [expr {$y1 + 0.1}] ;\n"]
