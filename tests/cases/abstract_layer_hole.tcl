# ----------------------------------------------------------------------
# abstract_layer_hole.tcl
# Abstract case: M3 obstruction missing away from pins
# ----------------------------------------------------------------------
# expect: ^FAIL  outline +L blocked on 7 signal layers, open on: M3

# The pin openings pass as covered, so a hole in the middle of the L,
# far from every pin, must still be found
set lef [regsub -all {(\n\s*LAYER M3 ;\n)(\s*RECT[^\n]*\n)+} $lef "\\1      RECT  0 0 1.0 1.0 ;\n"]
