# Lane layout picture

set kit $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(LANE_BUILD)

# Read the kit's LEF and the final DEF
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x64.lef
read_def $build_dir/final/bfu_lane.def

# Draw cells, macros and routing, without fill cells and supply wires
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# Give the area, since an offscreen window has no size of its own
save_image -area [ord::get_die_area] -resolution 0.1 $build_dir/final/bfu_lane.png
