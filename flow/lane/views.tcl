# Lane abstract and timing view of one corner

set view_corner $::env(LANE_VIEW_CORNER)
set lane_corners [list $view_corner]
set design_input $::env(LANE_INPUT)
source [file join [file dirname [info script]] open.tcl]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Leave scan_en free, so that the view carries its arcs for the top's shift mode
# The top's func mode holds the pin at 0, which turns those arcs off there.
unset_case_analysis [get_ports scan_en]

# Time the routed wires of this corner alone
# With several corners loaded, every view would get the slow corner's clock-to-output.
source [file join $hook_dir extract.tcl]
set view_dir $build_dir/views
set tag [dict get {slow ss typical tt fast ff} $view_corner]
write_timing_model -library_name bfu_lane_$tag -cell_name bfu_lane $view_dir/bfu_lane_$tag.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the abstract once, with every used layer blocked over the lane
# The top routes over the lanes only on M7, so no channel through a lane is offered.
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/bfu_lane.lef
}
