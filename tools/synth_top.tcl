# Top synthesis with hardened lanes

lassign $argv out_dir sdc_file lane_lib
set rtl_files [lrange $argv 3 end]
set kit $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(TOP_THREADS)

# Read the SS libraries, then the lane view
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $lane_lib
read_lef -tech $kit/lef/asap7_tech_1x_201209.lef
read_lef -library [glob $kit/lef/asap7sc7p5t_28_*_1x_220121a.lef]

# Bar cells that the layout can't use
# DFFHQx4 has no scan twin, and the flow swaps in scan flops after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* ASYNC_DFF* DHL* DLL*}
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

# Keep every register for the scan and equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Leave the lanes as blocks: only their ports are read
read_rtl -top bfu -blackbox bfu_lane {*}$rtl_files
set sdc_mode func
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/synth_stages
write_netlist $out_dir/synth.v
write_cell_counts -netlist $out_dir/synth.v -top bfu -macro_lib $lane_lib $out_dir/synth_cells.txt

report_cell_usage -flat
report_wns
report_tns
report_checks -path_count 5
