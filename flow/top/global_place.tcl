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

# Move each link register beside the lane pin at its end of the link, on the hub column's east edge
# Placed by wire length, a far lane's capture registers sat about 230 ps of wire from their pins, and the result
# link missed by 141 ps (run 18). The legalizer spreads them from eight columns 1.6 um apart.
set dbu [$block getDbUnitsPerMicron]
set hub_east [[lindex [[$block findRegion hub] getBoundaries] 0] xMax]
# Find the lane pin on a net, looking through up to four buffers or inverters, which timing-driven placement adds
# The buffers and inverters passed on the way are listed in link_path, so that they move with the register.
proc lane_pin_y {net {depth 4} {from NULL}} {
    global lane_master
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $lane_master} {
            set box [$iterm getBBox]
            return [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {$depth == 0} {
        return {}
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $from || ![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
            continue
        }
        set other [$inst findITerm [expr {[$iterm isOutputSignal] ? "A" : "Y"}]]
        if {[$other getNet] ne "NULL"} {
            set found [lane_pin_y [$other getNet] [expr {$depth - 1}] $inst]
            if {$found ne ""} {
                lappend ::link_path $inst
                return $found
            }
        }
    }
    return {}
}
set moved 0
set path_cells 0
foreach inst [$block getInsts] {
    if {![regexp {u_(capture|dispatch)_station\.} [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set pin_y {}
    set ::link_path {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
            continue
        }
        set pin_y [lane_pin_y $net]
        if {$pin_y ne ""} {
            break
        }
    }

    # Look through the one gate ahead of a register's D pin too, such as the hold mux of a station's valid
    set through_gate 0
    if {$pin_y eq "" && [set data [$inst findITerm D]] ne "NULL" && [$data getNet] ne "NULL"} {
        set through_gate 1
        foreach driver [[$data getNet] getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            foreach input [[$driver getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]] == 0} {
                    set pin_y [lane_pin_y [$input getNet]]
                    if {$pin_y ne ""} {
                        lappend ::link_path [$driver getInst]
                        break
                    }
                }
            }
        }
    }
    if {$pin_y eq ""} {
        continue
    }
    set register_x [expr {$hub_east - round((1.5 + ($moved % $link_columns) * 1.6) * $dbu)}]
    $inst setLocation $register_x $pin_y

    # Bring a dispatch register's inverters and buffers on the link along
    # Left where placement put them, an inverter after a dispatch register stood mid-column and its wire took 260 ps
    # (run 31). The capture side's buffers stay: moved too, they crowded the column's east edge (run 34).
    # A capture register's own hold mux comes along too, since left behind it stood up to 240 um away and the
    # valid of the farthest link missed setup by 125.5 ps through it (run 93).
    if {![string match *u_dispatch_station.* [$inst getName]] && !$through_gate} {
        set ::link_path {}
    }
    foreach cell $::link_path {
        if {[$cell getPlacementStatus] eq "PLACED"} {
            $cell setLocation $register_x $pin_y
            incr path_cells
        }
    }
    incr moved
}
puts "global place: $moved link registers moved beside their lane pins, with $path_cells cells on their links"

# Give the lanes' scan enable pins a branch of their own, driven beside the port
# Shift mode times each lane's pin against its view, whose own enable network takes about 2.4 ns at SS, so the top has
# about 700 ps. On the tree that also serves the hub's flops, lane 7 was 1.1 ns from the port after repair (run 119).
set scan_enable_net [[$block findBTerm scan_en] getNet]
set lane_enable_net [odb::dbNet_create $block scan_enable_lanes]
set lane_enable_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_branch_cell] scan_enable_branch]
[$lane_enable_buffer findITerm A] connect $scan_enable_net
[$lane_enable_buffer findITerm Y] connect $lane_enable_net
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bfu_lane"} {
        set pin [$inst findITerm scan_en]
        $pin disconnect
        $pin connect $lane_enable_net
    }
}
lassign [[$block findBTerm scan_en] getFirstPinLocation] found pin_x pin_y
set margin [expr {round(($die_margin + 1.0) * $dbu)}]
$lane_enable_buffer setLocation [expr {max($pin_x, $margin)}] [expr {max($pin_y, $margin)}]
$lane_enable_buffer setPlacementStatus PLACED
[$block findGroup hub] addInst $lane_enable_buffer
puts "global place: [llength [$lane_enable_net getITerms]] pins on the lanes' scan enable branch"

# Buffer long and heavy nets; scan_en is held by case analysis, so it needs -case_ports
estimate_parasitics -placement
repair_design -case_ports

# Buffer each input port that meets anything but a buffer, beside its pin
# Sign-off asks for a buffer at every port that switches, and repair left 20 argument inputs bare (run 28).
set die_margin_dbu [expr {round(($die_margin + 1.0) * $dbu)}]
set port_buffers 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || [$port getName] eq "clk" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        lassign [$port getFirstPinLocation] found pin_x pin_y
        set x [expr {min(max($pin_x, $die_margin_dbu), [[$block getDieArea] xMax] - $die_margin_dbu)}]
        set y [expr {min(max($pin_y, $die_margin_dbu), [[$block getDieArea] yMax] - $die_margin_dbu)}]
        insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name port_buffer
        incr port_buffers
    }
}

# Keep the port buffers through timing repair, inside the hub's fence, each still the first cell on its port's net
# Hold repair put its delay cells between the port and its buffer, and the port buffer ECO then cost 28 ps of setup
# on argument inputs (-12.2 ps in run 95).
foreach inst [$block getInsts] {
    if {[string match port_buffer* [$inst getName]]} {
        $inst setDoNotTouch 1
        [[$inst findITerm A] getNet] setDoNotTouch 1
        if {[$inst getGroup] eq "NULL"} {
            [$block findGroup hub] addInst $inst
        }
    }
}
puts "global place: $port_buffers input ports buffered"

write_db $build_dir/3_1_global_place.odb
write_def $build_dir/3_1_global_place.def
