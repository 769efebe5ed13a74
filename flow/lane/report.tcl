# Lane stage reports

# Write a stage's timing and limits, and print its slack at each corner
proc report_stage {stage} {
    global build_dir lane_corners
    set reports $build_dir/reports
    file mkdir $reports
    set summary [open $reports/${stage}_summary.rpt w]
    foreach corner $lane_corners {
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
    report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
    report_clock_skew -digits 1 > $reports/${stage}_clock.rpt
    report_clock_latency -digits 1 >> $reports/${stage}_clock.rpt
    report_design_area > $reports/${stage}_area.rpt
}
