# Lane session start

source [file join [file dirname [info script]] settings.tcl]

# Read the kit, with the fast corner too once a stage sets lane_corners
foreach lef $lef_files {
    read_lef $lef
}
if {[info exists lane_corners]} {
    define_corners {*}$lane_corners
    foreach corner $lane_corners {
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
    link_design bfu_lane
}

# Read constraints and wire values
set MODE func
read_sdc $sdc_file
source $kit/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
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

# Keep the feedthrough buffers and their wires as they are, the wires on the upper layers
# The floorplan places two buffers on each wire, so repairs may neither remove nor add any.
set feed_count 0
set feed_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $feed_master && [string match $feed_scope [$inst getName]]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
                lappend feed_nets [[$iterm getNet] getName]
            }
        }
        incr feed_count
    }
}
source [file join $hook_dir feed_layers.tcl]
puts "open: $feed_count feedthrough buffers kept, [llength $feed_nets] nets on $feed_layers"
