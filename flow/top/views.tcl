# Hand-off views of one corner or one mode

set level $::env(VIEW_LEVEL)
set out_dir $::env(VIEW_DIR)
source [file join [file dirname [info script]] .. [dict get {bfu top bfu_lane lane} $level] settings.tcl]

# Take the corner, or the mode whose constraints are written at the slow corner
if {[info exists ::env(VIEW_MODE)]} {
    set view_mode $::env(VIEW_MODE)
    set view_corner slow
} else {
    set view_mode func
    set view_corner $::env(VIEW_CORNER)
}
set tag [dict get {slow ss typical tt fast ff} $view_corner]

# Add the typical corner, which the top's flow never loads
if {![dict exists $corner_liberty typical]} {
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA} {
            lappend files [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz]] 0]
        }
        lappend files [glob $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib]
    }
    lappend files $view_dir/bfu_lane_tt.lib
    dict set corner_liberty typical $files
}

# Load this corner alone
# With several corners loaded, the fast view gets the slow corner's clock-to-output and hides hold at the next level.
foreach lef $lef_files {
    read_lef $lef
}
define_corners $view_corner
foreach lib [dict get $corner_liberty $view_corner] {
    read_liberty -corner $view_corner $lib
}
read_db $::env(VIEW_INPUT)

# Extract the routed wires
source [file join $hook_dir extract.tcl]

# Constrain the built tree in the session's mode
# The lane's constraints take their mode from MODE, the top's from sdc_mode.
set ::clock_tree_built 1
set MODE $view_mode
set sdc_mode $view_mode
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "views: $level $view_corner $view_mode"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

file mkdir $out_dir
if {[info exists ::env(VIEW_MODE)]} {

    # Write the mode's constraints with the port budgets tied to their reference registers
    write_sdc -digits 4 $out_dir/${level}_$view_mode.sdc
} else {

    # Write the parasitics of this corner
    write_spef $out_dir/${level}_$tag.spef

    # Write the top's timing model, and its abstract and netlist once
    # The abstract blocks every used layer over the unit, so the chip reaches the pins from the edges.
    # The model leaves scan_en free, so that it carries the scan enable's arcs; the chip's func mode holds it at 0.
    if {$level eq "bfu"} {
        unset_case_analysis [get_ports scan_en]
        write_timing_model -library_name bfu_$tag -cell_name bfu $out_dir/bfu_$tag.lib
        if {$view_corner eq "slow"} {
            write_abstract_lef -bloat_occupied_layers $out_dir/bfu.lef
            write_verilog $out_dir/bfu.v
        }
    }
}
