# Lane global placement

set design_input $::env(LANE_INPUT)
source [file join [file dirname [info script]] open.tcl]

# Place with timing, clocks ideal with a virtual tree
global_placement -timing_driven -virtual_cts -density $place_density

# Buffer long and heavy nets; scan_en is held by case analysis, so it needs -case_ports
estimate_parasitics -placement
repair_design -case_ports

write_db $build_dir/3_1_global_place.odb
write_def $build_dir/3_1_global_place.def
