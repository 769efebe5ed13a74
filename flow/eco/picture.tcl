# ECO picture: the hub column with the patch's cells marked

set kit $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(TOP_BUILD)

# Read the kit's LEF, the lane abstract and the ECO's DEF
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(LANE_VIEWS)/bfu_lane.lef
read_def $build_dir/final/bfu.def

# Mark the copied cones, the new registers and gate, and the repair's buffers
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
set patch [list eco1_cell_* u_hub.u_registers.result_count* u_hub.u_registers.u_count_gate*]
foreach pattern $patch {
    select -type Inst -name $pattern -highlight 0
}
set block [ord::get_db_block]
set start [open $::env(ECO_START_CELLS)]
set before [dict create]
foreach name [split [read $start] "\n"] {
    dict set before $name 1
}
close $start
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [regexp {^(rebuffer|load_slew|hold)} [$inst getName]]} {
        gui::highlight_inst [$inst getName] 1
    }
}

# Draw the hub column
set box [lindex [[[$block findGroup hub] getRegion] getBoundaries] 0]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
save_image -area [list 0 0 [expr {double([$box xMax]) / $dbu + 1.08}] [expr {double([$die yMax]) / $dbu}]] \
    -resolution 0.1 $build_dir/final/bfu_patch.png
