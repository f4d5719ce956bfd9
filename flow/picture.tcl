# ----------------------------------------------------------------------
# picture.tcl
# Layout picture of a stage's DEF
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

# Cells and macros, without the supply mesh
save_image -width 1000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE)
