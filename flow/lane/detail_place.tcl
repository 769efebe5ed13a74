# Lane detailed placement

set design_input $::env(LANE_INPUT)
source [file join [file dirname [info script]] open.tcl]

# Place the spare groups before the clock tree, outside the scan chains
source [file join [file dirname [info script]] .. spare place.tcl]

# Buffer the scan nets and legalize
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# Repair setup on placed wires, then legalize again
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin
detailed_placement
check_placement -verbose

# Report timing at placement
estimate_parasitics -placement
file mkdir $build_dir/reports
report_worst_slack -max -digits 1 > $build_dir/reports/3_3_worst_slack.rpt
report_tns -max -digits 1 > $build_dir/reports/3_3_tns.rpt
report_worst_slack -min -digits 1 > $build_dir/reports/3_3_worst_hold.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/reports/3_3_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/3_3_electrical.rpt
report_design_area > $build_dir/reports/3_3_area.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_design_area

write_db $build_dir/3_3_detail_place.odb
write_def $build_dir/3_3_detail_place.def
