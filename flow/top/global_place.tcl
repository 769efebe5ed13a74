# Top global placement

set design_input $::env(TOP_BUILD)/2_3_scan_swap.odb
source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]

# Keep repair off the tie nets and the nets from lane to lane or hub
# Ties are shared on purpose, and a lane output's slew is set inside the lane, where buffers at the top can't mend it.
# Nets to the top's ports (the lanes' scan outputs) stay free, as they cross the die.
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name ne $lane_master && ![string match tie_low_* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] == 0} {
            $net setDoNotTouch 1
            incr kept
        }
    }
}
puts "global place: $kept nets kept from repair"

# Place with timing, clocks ideal with a virtual tree
global_placement -timing_driven -virtual_cts -density $place_density

# Buffer long and heavy nets; scan_en is held by case analysis, so it needs -case_ports
estimate_parasitics -placement
repair_design -case_ports

write_db $build_dir/3_1_global_place.odb
write_def $build_dir/3_1_global_place.def
