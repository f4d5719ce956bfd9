# ----------------------------------------------------------------------
# congestion.tcl
# Global-route congestion picture of a stage's DEF
# ----------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir      $platform_dir/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeram7_128x64} {
  read_lef $lef_dir/$master.lef
}
read_def $::env(PICTURE_DEF)

# The heat map needs a global route of this session, on the flow's layers
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -allow_congestion

# The map is drawn only in the GUI, which writes a picture only for a
# given area
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_heatmap Routing rebuild

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
save_image -width 1000 \
  -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  $::env(PICTURE)
exit
