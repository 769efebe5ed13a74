# Top layout picture

set kit $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(TOP_BUILD)

# Read the kit's LEF, the lane abstract and the final DEF
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(LANE_VIEWS)/bfu_lane.lef
read_def $build_dir/final/bfu.def

# Draw cells, lanes and routing, without fill cells and supply wires
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area [ord::get_die_area] -resolution 0.5 $build_dir/final/bfu.png
