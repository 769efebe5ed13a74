# Spare cells: fill and final database

set level $::env(SPARE_LEVEL)
set design_input $::env(SPARE_INPUT)
if {$level eq "lane"} {
    set lane_corners {slow fast}
    set corners $lane_corners
    set name bfu_lane
    source [file join [file dirname [info script]] .. lane open.tcl]
} else {
    set top_corners {slow fast}
    set corners $top_corners
    set name bfu
    source [file join [file dirname [info script]] .. top open.tcl]
}
set stage $::env(SPARE_STAGE)

# Fill the gaps in the rows and join their supplies, with the fillers of each level's own flow
set filler_cells {}
foreach vt {R L SL} {
    foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${base}_ASAP7_75t_$vt
    }
}
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $build_dir/$stage.odb
file mkdir $build_dir/final
write_db $build_dir/final/$name.odb
write_def $build_dir/final/$name.def
write_verilog $build_dir/final/$name.v

# Report timing on extracted wires
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source [file join $hook_dir extract.tcl]
file mkdir $build_dir/reports

# Write the slack of each corner for the flow gate
set summary [open $build_dir/reports/${stage}_summary.rpt w]
foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {side check} {max setup min hold} {
        set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        set line [format "%s %s %s: worst %.1f ps, total %.1f ps" $stage $corner $check $worst $total]
        puts $line
        puts $summary $line
    }
}
close $summary
report_checks -path_delay max -group_path_count 10 -fields {slew cap} -digits 1 > $build_dir/reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build_dir/reports/${stage}_hold.rpt
