# Lane clock tree

set lane_corners {slow fast}
set design_input $::env(LANE_INPUT)
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] report.tcl]

set block [ord::get_db_block]
file mkdir $build_dir/reports

# Size each SRAM gate up and move it to the SRAM clock pin
# The gate drives the macro's 25 fF clock pin, which a gate of size 1 far away reaches with a 500 ps edge.
# The SRAMs stay on their gates, so that the tree balances each gate's branch against the registers.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set pin [$inst findITerm clk]
    set gate [[[$pin getNet] getFirstOutput] getInst]
    $gate swapMaster [[ord::get_db] findMaster $sram_gate_master]
    lassign [$pin getAvgXY] found x y
    $gate setLocation $x $y
}
detailed_placement

# Build the tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $build_dir/reports/4_1_clock_skew.rpt
report_cts -out_file $build_dir/reports/4_1_cts.rpt
puts [format "cts: mean register clock arrival %.1f slow, %.1f fast" \
    [mean_clock_arrival core_clk slow] [mean_clock_arrival core_clk fast]]

# Repair setup, then hold at both corners, and legalize
repair_design -case_ports
repair_timing -setup -setup_margin $repair_setup_margin
repair_hold $repair_hold_margin
detailed_placement
check_placement -verbose

# Report timing after the tree
estimate_parasitics -placement
report_stage 4_1
report_clock_skew -digits 1

write_db $build_dir/4_1_cts.odb
write_def $build_dir/4_1_cts.def
