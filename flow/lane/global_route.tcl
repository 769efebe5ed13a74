# Lane global route

set lane_corners {slow fast}
set design_input $::env(LANE_INPUT)
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] report.tcl]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Route on M2 to M6 with room kept on each layer
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route the feedthrough wires first and keep them short, so that a crossing stays within its budget
# The longest wire of a crossing runs the lane's width and one band down or up, about 230 um.
set feed_max_length 250
source [file join $hook_dir feed_length.tcl]

file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/5_1_congestion.rpt -verbose

# Repair on routed wire values, legalize and route the changes
estimate_parasitics -global_routing
report_stage 5_1_before_repair
repair_design -case_ports -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $repair_setup_margin
repair_hold $repair_hold_margin
repair_design -case_ports -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file $build_dir/reports/5_1_congestion.rpt -verbose

# Report the feedthrough crossings and timing on the final guides
estimate_parasitics -global_routing
report_stage 5_1
report_checks -through [get_ports {ftw_arg_data[*] fte_res_data[*]}] -path_delay max -corner slow -group_path_count 5 \
    -fields {slew cap} -digits 1 > $build_dir/reports/5_1_feedthrough.rpt

write_db $build_dir/5_1_global_route.odb
write_def $build_dir/5_1_global_route.def
