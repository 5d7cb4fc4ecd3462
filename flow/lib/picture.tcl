# Picture of a stage's layout from its DEF, drawn by OpenROAD's viewer

set stage $::env(FLOW_STAGE)
source [file join [file dirname [info script]] .. $::env(FLOW_BLOCK) setup.tcl]
set out [flow_env FLOW_OUT build/$block/$stage]

read_lef [flow_need $tech_lef]
read_lef [flow_need $cell_lef]
foreach lef $macro_lefs {
  read_lef [flow_need $lef]
}
read_def [flow_need [flow_env FLOW_DEF $out/$block.def]]

# The viewer has no window here, so the display is set by save_image itself.
save_image -width [flow_env FLOW_PICTURE_WIDTH 1200] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [flow_env FLOW_PNG $out/$block.png]
