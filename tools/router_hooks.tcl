# ----------------------------------------------------------------------
# router_hooks.tcl
# laypnr commands that the layout scripts call by name
# ----------------------------------------------------------------------

# Holds nets to a layer range in global and detailed routing, pin access
# aside. OpenROAD's clock range binds only the global route.
proc hold_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Nets that leave the range they are held to
proc report_held_layers {file} {
  report_net_routing -violators > $file
}
