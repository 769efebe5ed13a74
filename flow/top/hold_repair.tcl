# Top setup and hold repair on routed wires

set stage $::env(TOP_STAGE)
set top_corners {slow fast}
set design_input $::env(TOP_INPUT)
source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file join $hook_dir extract.tcl]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair hold with every placed cell locked, so that only the new buffers move, then route them
# Each round runs in a session of its own, since a second extraction after an incremental route in one session read
# the hub's registers 375 ps late (run 18). The first round left 42 ps of its estimate unmet, so a second one follows.
file mkdir $build_dir/reports
set drc_report $build_dir/reports/${stage}_route_drc.rpt
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental

# Repair slew and shift-mode setup on the scan enable's tree, which the func mode holds constant
# Sign-off read 2.25 ns of slew on scan enable pins in the hub (run 23).
repair_scan_enable $route_repair_setup_margin

# Repair setup on extracted wires, then hold at both corners in func mode and in shift mode, where the scan
# chains' hops are timed
# Sign-off read -91 ps of hold in shift mode on run 23, which the flow had timed in func mode only.
repair_timing -setup -setup_margin $route_repair_setup_margin
# Hold is repaired here alone, on extracted wires after the route repair has balanced the lanes against the hub
# Cells added on earlier estimates came out two to five to an end at column 0's capture stations (run 85).
repair_hold $route_repair_hold_margin
# Drop the func mode's exceptions first, since read_sdc adds to them
# The func mode's false path from scan_in stayed in force here and hid -130 ps of shift hold at the scan inputs (run 28).
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
# The shift mode leaves scan_en free, so the func mode's case analysis is lifted too, and its network gets hold repair.
unset_case_analysis [get_ports scan_en]
set sdc_mode shift
read_sdc $sdc_file
set_propagated_clock [all_clocks]
# Shift mode keeps the small buffers, since its setup check sees the 5 ns shift period and would let a delay
# cell onto a path that is tight in func mode (-119.7 ps on res_ready in run 87).
repair_timing -hold -hold_margin $route_repair_hold_margin
set sdc_mode func
read_sdc $sdc_file
set_propagated_clock [all_clocks]
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental
detailed_route -droute_time_limit $route_time_limit -output_drc $drc_report {*}$route_layer_args

# Count the markers and antennas left
set markers 0
if {[file exists $drc_report]} {
    set stream [open $drc_report]
    set markers [llength [regexp -all -inline {violation type} [read $stream]]]
    close $stream
}
puts "hold repair: $markers markers"
set antennas [check_antennas -report_file $build_dir/reports/${stage}_antenna.rpt]
puts "hold repair: $antennas antenna violations"

write_db $build_dir/$stage.odb
write_def $build_dir/$stage.def
