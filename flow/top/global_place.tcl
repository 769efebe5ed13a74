# Top global placement

set design_input $::env(TOP_BUILD)/2_3_scan_swap.odb
source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]

# Keep repair off the tie nets and the nets from lane to lane
# Ties are shared on purpose, and a crossing's wire is set by the lanes' pins, which face each other across the channel.
# Nets into the hub and to the top's ports stay free, so that repair can take the hub's load off a lane's pin.
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name ne $lane_master && ![string match tie_low_* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set to_lanes 1
        foreach load [$net getITerms] {
            if {$load ne $iterm && [[[$load getInst] getMaster] getName] ne $lane_master} {
                set to_lanes 0
            }
        }
        if {$to_lanes || [string match tie_low_* [$inst getName]]} {
            $net setDoNotTouch 1
            incr kept
        }
    }
}
puts "global place: $kept nets kept from repair"

# Place with timing and routability, clocks ideal with a virtual tree
# At a density of 0.55 the hub packed its link stations against the lanes and left the column's north-west empty.
global_placement -timing_driven -routability_driven -virtual_cts -density $place_density

# Buffer long and heavy nets; scan_en is held by case analysis, so it needs -case_ports
estimate_parasitics -placement
repair_design -case_ports

write_db $build_dir/3_1_global_place.odb
write_def $build_dir/3_1_global_place.def
