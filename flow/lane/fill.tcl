# Lane fill and final database

set design_input $::env(LANE_INPUT)
source [file join [file dirname [info script]] open.tcl]

# Fill the gaps in the rows and join their supplies
# Each threshold has its own implant, so every flavour gets fillers of its own.
set filler_cells {}
foreach vt {R L SL} {
    foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${base}_ASAP7_75t_$vt
    }
}
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $build_dir/6_1_fill.odb
file mkdir $build_dir/final
write_db $build_dir/final/bfu_lane.odb
write_def $build_dir/final/bfu_lane.def
write_verilog $build_dir/final/bfu_lane.v
