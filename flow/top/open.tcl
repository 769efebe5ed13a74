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
