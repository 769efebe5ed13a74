# Top global route

set design_input $::env(TOP_BUILD)/4_1_clock_tree.odb
source [file join [file dirname [info script]] open.tcl]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Route on M2 to M7 with room kept on each layer, and report what overflows
# The hub's dense middle routed clean globally but left thousands of markers in detail, so the global router sees less.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/reports/5_1_congestion.rpt -allow_congestion -verbose

# Repair on the routed estimate, legalize and route again
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
repair_timing -setup -setup_margin $repair_setup_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file $build_dir/reports/5_1_congestion.rpt -allow_congestion -congestion_iterations 100 -verbose

# Time on the routed estimate
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $build_dir/reports/5_1_worst_slack.rpt
report_tns -max -digits 1 > $build_dir/reports/5_1_tns.rpt
report_worst_slack -min -digits 1 > $build_dir/reports/5_1_worst_hold.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

write_db $build_dir/5_1_global_route.odb
write_guides $build_dir/5_1_global_route.guide
