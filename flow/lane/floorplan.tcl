# Lane floorplan

set design_input $::env(LANE_INPUT)
source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Add up cell and SRAM area
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend srams $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set srams [lsort -dictionary [lmap inst $srams { $inst getName }]]
if {[llength $srams] != 16} {
    error "floorplan: expected 16 SRAMs, found [llength $srams]"
}

# Size the core: SRAM rows fix the width, and the outline frozen at RTL freeze the height
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site_name]] ne "NULL"} {
        set site $found
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {8 * ($sram_width + $site_width) + 4 * $pair_channel + 2 * $side_margin}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $die_margin}]
if {abs($die_width - [lindex $frozen_outline 0]) > 1e-3} {
    error "floorplan: die width $die_width um, frozen at [lindex $frozen_outline 0] um"
}
set die_height [lindex $frozen_outline 1]
set core_height [expr {$die_height - 2 * $die_margin}]
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um at %.1f%%, die %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    $die_width $die_height]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $kit/openRoad/make_tracks.tcl

# Move the M6 tracks to 20 nm in every 64 nm, the M4 tracks staying at 12 in 48
# The stock M6 offset leaves no mirrored lane origin at which both its M4 and M6 edge pins meet the top's tracks.
set m6 [$tech findLayer M6]
odb::dbTrackGrid_destroy [$block findTrackGrid $m6]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.020 -y_pitch 0.064

# Place the SRAM rows: order m runs west to east, 0 to 7 south and 8 to 15 north
# Each pair is MY then R0, so the two pin edges face the pair's channel.
# The placer moves each macro by a little, so that its pins lie on their tracks.
# Backs of neighbouring pairs abut exactly, since a sliver between their M4 obstructions breaks the spacing rule.
set north_y [expr {$die_margin + floor(($core_height - $sram_height) / $row_height) * $row_height}]
set south_y $die_margin
for {set index 0} {$index < 16} {incr index} {
    set column [expr {$index % 8}]
    if {$column == 0} {
        set x [expr {$die_margin + $side_margin}]
    }
    if {$column % 2 || $column == 0} {
        set x [expr {ceil($x / $site_width - 1e-6) * $site_width}]
    }
    set y [expr {$index < 8 ? $south_y : $north_y}]
    set orientation [expr {$column % 2 ? "R0" : "MY"}]
    place_macro -macro_name [lindex $srams $index] -location [list $x $y] -orientation $orientation
    [$block findInst [lindex $srams $index]] setPlacementStatus FIRM
    set x [expr {$x + $sram_width + ($column % 2 ? 0 : $pair_channel)}]
}

# Add tap cells
tapcell -tapcell_master $tap_master -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

# Count the bits of each link bus from the lane's own ports
proc bus_width {name} {
    global block
    set width 0
    foreach port [$block getBTerms] {
        if {[string match "$name\\\[*" [$port getName]]} {
            incr width
        }
    }
    return $width
}
set result_bits [bus_width res_data]
set argument_bits [bus_width arg_data]
puts "floorplan: links of $result_bits result and $argument_bits argument data bits"

# List the link signals of one band, south to north
proc link_pins {result_valid result_data argument_valid hold reset argument_data slot} {
    global result_bits argument_bits
    set pins {}
    for {set bit 0} {$bit < $result_bits} {incr bit} {
        lappend pins "$result_data\[[expr {$result_bits * $slot + $bit}]\]"
    }
    lappend pins "$result_valid\[$slot\]"
    for {set bit 0} {$bit < $argument_bits} {incr bit} {
        lappend pins "$argument_data\[[expr {$argument_bits * $slot + $bit}]\]"
    }
    lappend pins "$argument_valid\[$slot\]" "$hold\[$slot\]" "$reset\[$slot\]"
    return $pins
}

# Collect the pin tracks of one band: both layers, merged by height
set band_height [expr {floor($die_height / $band_count / $band_step) * $band_step}]
set band_tracks {}
foreach layer_name $pin_layers {
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    foreach y [$grid getGridY] {
        set y [expr {double($y) / $dbu}]
        if {$y > 0.1 && $y < $band_height - 0.1} {
            lappend band_tracks [list $y $layer_name]
        }
    }
}
set band_tracks [lsort -real -index 0 $band_tracks]

# Place one band of link pins on an edge, evenly over its tracks
proc place_band {pins edge band} {
    global band_tracks band_height die_width
    set count [llength $pins]
    set tracks [llength $band_tracks]
    if {$count > $tracks} {
        error "floorplan: $count pins for $tracks tracks in band $band"
    }
    set x [expr {$edge eq "west" ? 0.0 : $die_width}]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $band_tracks [expr {$index * $tracks / $count}]] y layer
        place_pin -pin_name [lindex $pins $index] -layer $layer \
            -location [list $x [expr {$band * $band_height + $y}]] -force_to_die_boundary
    }
}

# Place the own link in band 0 of the west edge
set own {}
for {set bit 0} {$bit < $result_bits} {incr bit} {
    lappend own "res_data\[$bit\]"
}
lappend own res_valid
for {set bit 0} {$bit < $argument_bits} {incr bit} {
    lappend own "arg_data\[$bit\]"
}
lappend own arg_valid hold rst_n
place_band $own west 0

# Place feedthrough slot s in band s + 1 west and band s east, so east pins meet the next lane's west pins
for {set slot 0} {$slot < 3} {incr slot} {
    place_band [link_pins ftw_res_valid ftw_res_data ftw_arg_valid ftw_hold ftw_rst_n ftw_arg_data $slot] west [expr {$slot + 1}]
    place_band [link_pins fte_res_valid fte_res_data fte_arg_valid fte_hold fte_rst_n fte_arg_data $slot] east $slot
}

# Place clock and scan pins in the middle of the south edge
set south_pins {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_en clk scan_in[2] scan_out[2] scan_in[3] scan_out[3]}
set grid [$block findTrackGrid [$tech findLayer $south_pin_layer]]
set track_x [lmap x [$grid getGridX] { expr {double($x) / $dbu} }]
set start [expr {$die_width / 2 - $south_pin_pitch * ([llength $south_pins] - 1) / 2}]
foreach pin $south_pins {
    set best [lindex $track_x 0]
    foreach x $track_x {
        if {abs($x - $start) < abs($best - $start)} {
            set best $x
        }
    }
    place_pin -pin_name $pin -layer $south_pin_layer -location [list $best 0.0] -force_to_die_boundary
    set start [expr {$start + $south_pin_pitch}]
}

# Place each feedthrough buffer in the free sites nearest its input pin, so that it drives the long wire
# The buffers are fixed here because global placement would pull them toward the middle of their net.
set row_pieces {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_pieces [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set site_step [$site getWidth]
set taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
proc free_at {row_y x0 x1} {
    global taken
    if {![dict exists $taken $row_y]} {
        return 1
    }
    foreach span [dict get $taken $row_y] {
        if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
            return 0
        }
    }
    return 1
}
set feed_placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $feed_master || ![string match $feed_scope [$inst getName]]} {
        continue
    }
    if {[string match *u_repeat [$inst getName]]} {
        continue
    }
    set port [lindex [[[$inst findITerm A] getNet] getBTerms] 0]
    lassign [$port getFirstPinLocation] found pin_x pin_y
    set west [expr {$pin_x < $die_width * $dbu / 2}]
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach piece $row_pieces {
        lassign $piece row_y low high orient
        set rank [expr {abs($row_y + $row_height * $dbu / 2 - $pin_y) + ($west ? $low : $die_width * $dbu - $high)}]
        lappend best [list $rank $piece]
    }
    set done 0
    foreach candidate [lsort -real -index 0 $best] {
        lassign [lindex $candidate 1] row_y low high orient
        if {[lindex $candidate 0] > 40 * $dbu} {
            break
        }
        for {set step 0} {$step * $site_step + $width <= $high - $low} {incr step} {
            set x [expr {$west ? $low + $step * $site_step : $high - $width - $step * $site_step}]
            if {[free_at $row_y $x [expr {$x + $width}]]} {
                $inst setOrient $orient
                $inst setLocation $x $row_y
                $inst setPlacementStatus FIRM
                dict lappend taken $row_y [list $x [expr {$x + $width}]]
                set done 1
                break
            }
            if {abs(($west ? $x - $low : $high - $x)) > 20 * $dbu} {
                break
            }
        }
        if {$done} {
            break
        }
    }
    if {!$done} {
        error "floorplan: no site near the pin of [$inst getName]"
    }
    incr feed_placed
}
puts "floorplan: $feed_placed feedthrough buffers placed beside their input pins"

# Place each feedthrough repeater in the free site nearest the middle of its wire
# A single buffer for the whole 229 um left 0.43 ns of slew at the lane's edge, so each wire is cut in two.
set repeat_placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $feed_master || ![string match $feed_scope [$inst getName]]} {
        continue
    }
    if {![string match *u_repeat [$inst getName]]} {
        continue
    }
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm getInst] ne $inst} {
            lassign [[$iterm getInst] getLocation] driver_x driver_y
        }
    }
    set port [lindex [[[$inst findITerm Y] getNet] getBTerms] 0]
    lassign [$port getFirstPinLocation] found pin_x pin_y
    set target_x [expr {($driver_x + $pin_x) / 2}]
    set target_y [expr {($driver_y + $pin_y) / 2}]
    set width [[$inst getMaster] getWidth]

    # Rank the row pieces by their distance from the middle
    set best {}
    foreach piece $row_pieces {
        lassign $piece row_y low high orient
        set distance_y [expr {abs($row_y + $row_height * $dbu / 2 - $target_y)}]
        if {$distance_y > 30 * $dbu || $high - $low < $width} {
            continue
        }
        if {$target_x < $low} {
            set distance_x [expr {$low - $target_x}]
        } elseif {$target_x > $high - $width} {
            set distance_x [expr {$target_x - $high + $width}]
        } else {
            set distance_x 0
        }
        lappend best [list [expr {$distance_x + $distance_y}] $piece]
    }

    # Take the free site nearest the middle in the best piece that has one
    set done 0
    foreach candidate [lsort -real -index 0 $best] {
        lassign [lindex $candidate 1] row_y low high orient
        if {[lindex $candidate 0] > 40 * $dbu} {
            break
        }
        set last [expr {int(($high - $low - $width) / $site_step)}]
        set first [expr {int(round(($target_x - $low) / double($site_step)))}]
        set first [expr {max(0, min($last, $first))}]
        for {set step 0} {$step <= 40} {incr step} {
            foreach site_index [list [expr {$first + $step}] [expr {$first - $step}]] {
                if {$site_index < 0 || $site_index > $last} {
                    continue
                }
                set x [expr {$low + $site_index * $site_step}]
                if {[free_at $row_y $x [expr {$x + $width}]]} {
                    $inst setOrient $orient
                    $inst setLocation $x $row_y
                    $inst setPlacementStatus FIRM
                    dict lappend taken $row_y [list $x [expr {$x + $width}]]
                    set done 1
                    break
                }
            }
            if {$done} {
                break
            }
        }
        if {$done} {
            break
        }
    }
    if {!$done} {
        error "floorplan: no site near the middle of [$inst getName]"
    }
    incr repeat_placed
}
puts "floorplan: $repeat_placed feedthrough repeaters placed halfway along their wires"

# Bound the routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

report_design_area
write_db $build_dir/2_1_floorplan.odb
write_def $build_dir/2_1_floorplan.def
