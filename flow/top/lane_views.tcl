# Lane views for the top

set design_input $::env(LANE_VIEW_INPUT)
set view_dir $::env(LANE_VIEW_DIR)
set view_corner $::env(LANE_VIEW_CORNER)
source [file join [file dirname [info script]] .. lane open.tcl]

# Time a lane with a built tree by its propagated clock, so that the view carries the tree's latency
if {[regexp {^[4-9]_} [file tail $design_input]]} {
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
}

# Write the abstract with every used layer blocked over the lane
# The top routes over the lanes only on M7, so no channel through a lane is offered.
write_abstract_lef -bloat_occupied_layers $view_dir/bfu_lane.lef

# Write the timing view of this corner from placed wires, with scan_en free for the top's shift mode
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
write_timing_model -library_name bfu_lane_$view_corner -cell_name bfu_lane $view_dir/bfu_lane_$view_corner.lib
report_worst_slack -max -digits 1
