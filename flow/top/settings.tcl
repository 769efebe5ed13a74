# Top flow settings

# Paths and threads
set kit $::env(FLOW_HOME)/platforms/asap7
set hook_dir [expr {[info exists ::env(FLOW_HOOKS)] ? $::env(FLOW_HOOKS) : ""}]
set build_dir $::env(TOP_BUILD)
set sdc_file $::env(TOP_SDC)
set view_dir $::env(LANE_VIEWS)
set_thread_count $::env(TOP_THREADS)

# Libraries by corner: three thresholds each, then the lane's view of that corner
# The fast corner ships two SIMPLE libraries: the older one matches the other corners.
set corner_liberty {}
foreach {corner tag view} {slow SS ss fast FF ff} {
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA} {
            lappend files [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]] 0]
        }
        lappend files [glob $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
    }
    lappend files $view_dir/bfu_lane_$view.lib
    dict set corner_liberty $corner $files
}
set liberty_files [dict get $corner_liberty slow]
set lef_files [list $kit/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend lef_files $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files $view_dir/bfu_lane.lef
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* ICG*}

# Floorplan
set lane_master bfu_lane
set site_name asap7sc7p5t
set die_margin 1.08
set channel_width 10.8
set column_channel 9.0
set east_strip 10.8
set lane_row_halo 0.216
set lane_row_halo_y 0.6
# Outline fixed at RTL freeze, from the hub column at 16% utilization
# At 20% the hub's column overflowed 1,208 global-route edges along its east edge with the two-beat links (run 31).
set frozen_outline {813.132 369.090}
set link_columns 8
set pin_layers {M4 M6}
set south_pin_layer M5
set clock_pin_layer M7
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tie_master TIELOx1_ASAP7_75t_R
set tie_fanout 4
set port_buffer_cell BUFx4f_ASAP7_75t_R
set scan_branch_cell BUFx12f_ASAP7_75t_SL

# Routing layers
set signal_layers M2-M7
# The router's wires start on M2, and M1 serves only pin access, as in the lane
set route_layer_args [list -bottom_routing_layer M2 -top_routing_layer M7]
set clock_layers M4-M7
set route_adjustments {M2 0.3 M3 0.2 M4 0.15 M5 0.15 M6 0.1 M7 0.1}

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set m8_width 1.6
set m8_pitch 10.8
set m9_width 1.6
set m9_pitch 10.8
set m6_m7_cut_pitch {0.078 0.078}
set m8_m9_cut_pitch {0.114 0.114}

# Scan
set hub_chains 8
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_inverter INVx2_ASAP7_75t_R
set scan_buffer BUFx2_ASAP7_75t_R

# Clock tree
# The trunk is routed three tracks wide on M6 along the channel and M7 down the east strip, and priced so.
set clock_trunk_cell INVx13_ASAP7_75t_SL
set clock_trunk_inverts 1
set clock_trunk_spacing 150.0
set clock_trunk_layers M6-M7
set clock_trunk_width 0.096
set clock_trunk_wire_spacing 0.064
set clock_trunk_resistance [expr {1.18619E-02 / 3}]
set clock_trunk_capacitance [expr {1.76146E-01 * 1.6}]
set clock_gate_sinks 150
set clock_gate_span 70.0
# The gates are the kit's ICGx4 in SLVT: the clock pin load of ICGx1, and 27 ps into 11.5 fF at SS against ICGx1's 59 ps
set clock_gate_cell ICGx4_ASAP7_75t_SL
set clock_gate_pull 0.25
set capture_advance 30.0
set clock_tap_cell BUFx12f_ASAP7_75t_SL
set clock_tap_inverter INVx11_ASAP7_75t_SL
set clock_root_cell BUFx16f_ASAP7_75t_SL
set clock_root_inverter INVx13_ASAP7_75t_SL
set clock_tree_layer M5
set clock_tree_cells {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_delay_cell BUFx4_ASAP7_75t_SL
set clock_delay_guess 20.0
set lane_pin_margin 10.0
set clock_trim_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}

# Placement
set place_density 0.30
set repair_setup_margin 10

# Routing and fill
set route_time_limit 1800
set route_repair_setup_margin 20
set route_repair_hold_margin 12
# Delay cells for hold repair, which the sub-x1 bar keeps out of every other step
# HB4xp67 gives 35 ps at FF against 14 ps for BUFx2.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set repair_slew_margin 20
set repair_cap_margin 10
# Each threshold has its own implant, so every flavour gets fillers of its own.
set filler_cells {}
foreach vt {R L SL} {
    foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${base}_ASAP7_75t_$vt
    }
}
