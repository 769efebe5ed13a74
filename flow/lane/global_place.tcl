# Lane global placement

set design_input $::env(LANE_INPUT)
source [file join [file dirname [info script]] open.tcl]

# Fence the link input registers beside the west edge, next to their pins
# The lane's share of each link is short, so a register pulled toward its loads missed setup at the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set input_low {}
set input_high {}
set input_registers {}
foreach port [$block getBTerms] {
    if {![regexp {^(arg_data\[\d+\]|arg_valid|hold|rst_n)$} [$port getName]]} {
        continue
    }
    lassign [$port getFirstPinLocation] found pin_x pin_y
    set input_low [expr {$input_low eq "" ? $pin_y : min($input_low, $pin_y)}]
    set input_high [expr {$input_high eq "" ? $pin_y : max($input_high, $pin_y)}]
    foreach iterm [[$port getNet] getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^S?DF} [[$inst getMaster] getName]]} {
            lappend input_registers $inst
            continue
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach load [[$output getNet] getITerms] {
                if {[regexp {^S?DF} [[[$load getInst] getMaster] getName]]} {
                    lappend input_registers [$load getInst]
                }
            }
        }
    }
}
set input_registers [lsort -unique $input_registers]
set core [$block getCoreArea]
set fence [list [$core xMin] [expr {max([$core yMin], $input_low - round($input_fence_reach * $dbu))}] \
    [expr {[$core xMin] + round($input_fence_width * $dbu)}] [expr {min([$core yMax], $input_high + round($input_fence_reach * $dbu))}]]
set region [odb::dbRegion_create $block link_inputs]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}$fence
set group [odb::dbGroup_create $region link_inputs]
foreach inst $input_registers {
    $group addInst $inst
}
puts "global place: [llength $input_registers] link input registers fenced at x [expr {[lindex $fence 0] / double($dbu)}] to [expr {[lindex $fence 2] / double($dbu)}], y [expr {[lindex $fence 1] / double($dbu)}] to [expr {[lindex $fence 3] / double($dbu)}] um"

# Place with timing, clocks ideal with a virtual tree
global_placement -timing_driven -virtual_cts -density $place_density

# Buffer long and heavy nets; scan_en is held by case analysis, so it needs -case_ports
estimate_parasitics -placement
repair_design -case_ports

# Buffer each input port that meets anything but a buffer, beside its pin
# Sign-off asks for a buffer at every port that switches, registers included.
set die_margin_dbu [expr {round(($die_margin + 1.0) * $dbu)}]
set port_buffers 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || [$port getName] eq "clk" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![string match BUF* [$master getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        lassign [$port getFirstPinLocation] found pin_x pin_y
        set x [expr {min(max($pin_x, $die_margin_dbu), [[$block getDieArea] xMax] - $die_margin_dbu)}]
        set y [expr {min(max($pin_y, $die_margin_dbu), [[$block getDieArea] yMax] - $die_margin_dbu)}]
        set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name port_buffer]
        incr port_buffers
    }
}

# Keep the port buffers through timing repair, which took out those of arg_valid, hold and rst_n in run 19
foreach inst [$block getInsts] {
    if {[string match port_buffer* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
puts "global place: $port_buffers input ports buffered"

write_db $build_dir/3_1_global_place.odb
write_def $build_dir/3_1_global_place.def
