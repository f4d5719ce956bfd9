# ----------------------------------------------------------------------
# abstract_notch_blocked.tcl
# Abstract case: M5 blocked over the whole box
# ----------------------------------------------------------------------
# expect: ^FAIL  outline +notch

# The writer's own obstruction for an L die covers the bounding box,
# which closes the notch to the MAC FIFOs
regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $lef -> box_width box_height
set lef [regsub {\n(\s*)OBS\s*\n} $lef "\n\\1OBS\n    LAYER M5 ;\n      RECT  0 0 $box_width $box_height ;\n"]
