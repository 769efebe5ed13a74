# Lane repair on routed wires

set lane_corners {slow fast}
set design_input $::env(LANE_INPUT)
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] report.tcl]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repair setup, hold and limits on extracted wires, routing each round again
file mkdir $build_dir/reports
set drc_report $build_dir/reports/5_3_route_drc.rpt
set route_args [list -droute_time_limit $route_time_limit -output_drc $drc_report {*}$route_layer_args]
set repair_hold_margin 5
source [file join $hook_dir route_repair.tcl]

# Repair slew on the scan enable's tree, which the timer does not propagate while the mode holds it constant
# Sign-off read 0.37 ns on the clock gates' SE pins in run 10, against 0.32.
source [file join $hook_dir extract.tcl]
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# Win back the setup that the slew repair's buffers cost, with the mode's case analysis in force again
# In the lane at 62% they took the routed slack from +7.8 to -30.2 ps (a BUFx2 with 12 loads on an operand path).
read_sdc $sdc_file
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin $repair_setup_margin
repair_hold $repair_hold_margin
detailed_placement
global_route -end_incremental
detailed_route {*}$route_args
read_sdc $sdc_file

# Count the markers and antennas left, and report timing on extracted wires
set markers 0
if {[file exists $drc_report]} {
    set markers [llength [regexp -all -inline {violation type} [read [open $drc_report]]]]
}
puts "route repair: $markers markers"
set antennas [check_antennas -report_file $build_dir/reports/5_3_antenna.rpt]
puts "route repair: $antennas antenna violations"
source [file join $hook_dir extract.tcl]
report_stage 5_3

write_db $build_dir/5_3_route_repair.odb
write_def $build_dir/5_3_route_repair.def
