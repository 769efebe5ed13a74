# Top session start

source [file join [file dirname [info script]] settings.tcl]

# Read the kit and the lane views, with the fast corner too once a stage sets top_corners
foreach lef $lef_files {
    read_lef $lef
}
if {[info exists top_corners]} {
    define_corners {*}$top_corners
    foreach corner $top_corners {
        foreach lib [dict get $corner_liberty $corner] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $liberty_files {
        read_liberty $lib
    }
}

# Load the design
if {[file extension $design_input] eq ".odb"} {
    read_db $design_input
} else {
    read_verilog $design_input
    link_design bfu
}

# Read constraints and wire values
# M8 and M9 carry only the grid, and the kit gives them no resistance, so set the extraction rules' values.
set sdc_mode func
read_sdc $sdc_file
source $kit/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
set_dont_use $dont_use_cells

# Repair hold with the kit's delay cells alone, and bar them again afterwards
# A delay cell gives two or three times a small buffer's delay, so an end that misses takes one cell, not a chain.
proc repair_hold {margin} {
    global dont_use_cells hold_cells
    set_dont_use [get_lib_cells BUF*]
    unset_dont_use [get_lib_cells $hold_cells]
    repair_timing -hold -hold_margin $margin
    unset_dont_use [get_lib_cells BUF*]
    set_dont_use [get_lib_cells $hold_cells]
    set_dont_use $dont_use_cells
}

# Repair the scan enable's network with every other net held, in shift mode, where scan_en is timed
# The func mode holds scan_en at 0, so no other step times the network, and with the case analysis lifted a free repair
# also put weak buffers on hub paths (a BUFx2 pair of 280 ps between a capture station and the result FIFO, run 34).
# Slew comes first, then setup against the shift clock. The session returns to func mode.
proc repair_scan_enable {setup_margin} {
    global sdc_file sdc_mode repair_slew_margin repair_cap_margin
    set block [ord::get_db_block]
    set scan_nets [dict create]
    set front [list [[$block findBTerm scan_en] getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            dict set scan_nets [$net getId] 1
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
                    set output [[$iterm getInst] findITerm Y]
                    if {[$output getNet] ne "NULL" && ![dict exists $scan_nets [[$output getNet] getId]]} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front $next
    }
    set held {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $scan_nets [$net getId]]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }

    # Hold every cell but the network's own buffers too, since setup repair otherwise resizes cells all over the top
    set held_cells {}
    foreach inst [$block getInsts] {
        set free 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict exists $scan_nets [[$iterm getNet] getId]]} {
                set free 1
            }
        }
        if {!$free && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held_cells $inst
        }
    }
    puts "scan enable repair: [dict size $scan_nets] scan enable nets, [llength $held] other nets and [llength $held_cells] cells held"
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    set sdc_mode shift
    read_sdc $sdc_file
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    repair_timing -setup -setup_margin $setup_margin
    report_checks -from [get_ports scan_en] -path_delay max -format end
    foreach net $held {
        $net setDoNotTouch 0
    }
    foreach inst $held_cells {
        $inst setDoNotTouch 0
    }
    set sdc_mode func
    read_sdc $sdc_file
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}
