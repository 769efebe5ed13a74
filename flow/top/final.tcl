# Top fill and final database

set design_input $::env(TOP_INPUT)
source [file join [file dirname [info script]] open.tcl]

# Fill the gaps in the rows and join their supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $build_dir/6_1_final.odb
file mkdir $build_dir/final
write_db $build_dir/final/bfu.odb
write_def $build_dir/final/bfu.def
write_verilog $build_dir/final/bfu.v
