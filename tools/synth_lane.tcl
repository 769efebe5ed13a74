# Lane synthesis

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set kit $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(LANE_THREADS)

# Read the SS libraries, the SRAM last
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
read_lef -tech $kit/lef/asap7_tech_1x_201209.lef
read_lef -library [glob $kit/lef/asap7sc7p5t_28_*_1x_220121a.lef] $kit/lef/fakeram_256x64.lef

# Bar cells that the layout can't use
# DFFHQx4 has no scan twin and scan flops are swapped in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* ASYNC_DFF* DHL* DLL* *SRAM}

# Keep every register of the source for the scan and equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top bfu_lane {*}$rtl_files
set MODE func
read_sdc -read_dir /opt/signoff $sdc_file

# Leave room for wires, derates and scan: the netlist is mapped against 150 ps more uncertainty
# than the specification's, since at the plain figure the mapper trims every path to its own wire estimate
set_clock_uncertainty -setup 150 [all_clocks]

synthesize -stages $out_dir/synth_stages
write_netlist $out_dir/synth.v
write_cell_counts -netlist $out_dir/synth.v -top bfu_lane $out_dir/synth_cells.txt

report_cell_usage -flat
report_wns
report_tns
report_checks -path_count 5
