# Lane flow settings

# Paths and threads
set kit $::env(FLOW_HOME)/platforms/asap7
set hook_dir [expr {[info exists ::env(FLOW_HOOKS)] ? $::env(FLOW_HOOKS) : ""}]
set build_dir $::env(LANE_BUILD)
set sdc_file $::env(LANE_SDC)
set_thread_count $::env(LANE_THREADS)

# Libraries by corner: three thresholds each, the SRAM last
# The SRAM has one view, which serves every corner under the SDC's wider derate.
# The fast corner ships two SIMPLE libraries: the older one matches the other corners.
set corner_liberty {}
foreach {corner tag} {slow SS typical TT fast FF} {
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA} {
            lappend files [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]] 0]
        }
        lappend files [glob $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
    }
    lappend files $kit/lib/NLDM/fakeram_256x64.lib
    dict set corner_liberty $corner $files
}
set liberty_files [dict get $corner_liberty slow]
set lef_files [list $kit/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend lef_files $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files $kit/lef/fakeram_256x64.lef
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* ICG*}

# Floorplan
# Outline fixed at RTL freeze, from the 62% starting utilization of the frozen lane
set frozen_outline {174.366 177.930}
set sram_master fakeram_256x64
set site_name asap7sc7p5t
set die_margin 1.08
set pair_channel 7.0
set side_margin 5.0
set band_count 4
set band_step 0.192
set pin_layers {M4 M6}
set south_pin_layer M5
set south_pin_pitch 0.96
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 0.54
set port_buffer_cell BUFx4f_ASAP7_75t_R
set input_fence_width 7.0
set input_fence_reach 8.0

# Routing layers
set signal_layers M2-M6
# The router's wires start on M2, and M1 serves only pin access
# Jogs through M1 between two M2 tracks landed on cells' V0 cuts and broke V0.M1.AUX.3 (run 32).
set route_layer_args [list -bottom_routing_layer M2 -top_routing_layer M6]
set clock_layers M4-M6

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set sram_strap_width 0.12
set sram_strap_pitch 2.4

# Feedthrough buffers, two per wire, kept as placed by the floorplan
set feed_master BUFx12f_ASAP7_75t_R
set feed_scope u_feedthrough.*

# Scan
set scan_chains 4
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_inverter INVx2_ASAP7_75t_R
set scan_buffer BUFx2_ASAP7_75t_R

# Placement
set place_density 0.62
set repair_setup_margin 20

# Clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set clock_max_skew 30
set sram_gate_master ICGx4_ASAP7_75t_SL
set repair_hold_margin 10
# Delay cells for hold repair, which the sub-x1 bar keeps out of every other step
# HB4xp67 gives 35 ps at FF against 14 ps for BUFx2.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set repair_slew_margin 20
set repair_cap_margin 10

# Global route
set route_adjustments {M2 0.1 M3 0.1 M4 0.1 M5 0.1 M6 0.1}
set feed_layers M4-M6

# Detailed route
set route_time_limit 2400
