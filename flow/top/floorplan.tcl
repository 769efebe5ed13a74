# Top floorplan

set design_input $::env(TOP_INPUT)
source [file join [file dirname [info script]] open.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Find the lanes and their index from the instance name
set lanes [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_master} {
        continue
    }
    if {![regexp {u_lane_([0-9]+)$} [$inst getName] -> index]} {
        error "floorplan: lane instance [$inst getName] has no index"
    }
    dict set lanes $index $inst
}
if {[dict size $lanes] != 8} {
    error "floorplan: expected 8 lanes, found [dict size $lanes]"
}

# Add up the hub's cell area
set hub_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getName] ne $tie_master} {
        set hub_area [expr {$hub_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}

# Size the outline from the lane, the channels and the hub column
set lane [$db findMaster $lane_master]
set lane_width [microns [$lane getWidth]]
set lane_height [microns [$lane getHeight]]
foreach lib [$db getLibs] {
    if {[set found [$lib findSite $site_name]] ne "NULL"} {
        set site $found
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Set the lane rows so that every lane's M4 and M6 edge pins land on the top's tracks
# With M4 tracks at 12 nm in 48 and M6 at 20 in 64, an R0 origin must be a multiple of 192 nm, and an MX origin
# plus the lane height must lie 168 nm past one, because mirroring turns a pin at y into one at origin + height - y.
set lane_height_dbu [$lane getHeight]
set south_y [expr {round($die_margin * $dbu)}]
set south_y [expr {$south_y + (168 - $south_y - $lane_height_dbu) % 192}]
set north_y [expr {$south_y + $lane_height_dbu + round($channel_width * $dbu)}]
set north_y [expr {$north_y + (-$north_y) % 192}]
set core_height [microns [expr {$north_y + $lane_height_dbu - round($die_margin * $dbu)}]]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]

# Step the lane columns by a whole number of M7 strap half-pitches, at least the narrowest channel apart
# Every lane edge then keeps one phase against the straps, so the grid can stand well clear of all of them. At the
# 10.8 um channel of the 174.366 um lane the edges took every phase, and the best strap kept only 0.496 um.
set column_pitch [expr {ceil(($lane_width + $column_channel) / ($m7_pitch / 2) - 1e-6) * $m7_pitch / 2}]
set column_gap [expr {$column_pitch - $lane_width}]
set die_width [lindex $frozen_outline 0]
set die_height [expr {$core_height + 2 * $die_margin}]
if {abs($die_height - [lindex $frozen_outline 1]) > 1e-3} {
    error "floorplan: die height $die_height um, frozen at [lindex $frozen_outline 1] um"
}
set core_width [expr {$die_width - 2 * $die_margin}]
set hub_width [expr {$core_width - 4 * $column_pitch - $east_strip}]
puts [format "floorplan: hub column at %.1f%% utilization" [expr {100 * $hub_area / ($hub_width * $core_height)}]]
puts [format "floorplan: hub %.1f um2 in a column %.3f um wide, lane %.3f x %.3f um, die %.3f x %.3f um (%.2f:1)" \
    $hub_area $hub_width $lane_width $lane_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $kit/openRoad/make_tracks.tcl

# Move the M6 tracks to 20 nm in every 64 nm, as in the lane
# The stock M6 offset leaves no mirrored lane origin at which both its M4 and M6 edge pins meet the top's tracks.
set m6 [$tech findLayer M6]
odb::dbTrackGrid_destroy [$block findTrackGrid $m6]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.020 -y_pitch 0.064

# Count the lane pins of one layer that miss the top's tracks
proc pins_off_track {inst layer_name} {
    global block tech
    set layer [$tech findLayer $layer_name]
    set tracks [[$block findTrackGrid $layer] getGridY]
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    set missed 0
    foreach iterm [$inst getITerms] {
        set mpins [[$iterm getMTerm] getMPins]
        if {[$iterm getSigType] in {POWER GROUND} || [llength $mpins] == 0} {
            continue
        }
        set geometry [lindex [[lindex $mpins 0] getGeometry] 0]
        if {[[$geometry getTechLayer] getName] ne $layer_name} {
            continue
        }
        set box [$iterm getBBox]
        if {([$box yMin] + [$box yMax] - 2 * $origin) % (2 * $pitch) != 0} {
            incr missed
        }
    }
    return $missed
}

# Place the lanes: row 0 north in R0, row 1 south in MX, column 0 next to the hub
# Columns step to the 48 nm pitch of M5, which carries the lane's south-edge pins.
set lane_boxes {}
dict for {index inst} $lanes {
    set row [expr {$index / 4}]
    set column [expr {$index % 4}]
    set x [expr {round(($die_margin + $hub_width + $column_gap + $column * $column_pitch) * $dbu)}]
    set x [expr {$x + (-$x) % 48}]
    set y [expr {$row == 0 ? $north_y : $south_y}]
    set orientation [expr {$row == 0 ? "R0" : "MX"}]
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation $orientation -exact
    set box [$inst getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y} {
        error "floorplan: [$inst getName] landed at ([$box xMin], [$box yMin]), not ($x, $y)"
    }
    foreach layer_name {M4 M6} {
        if {[set missed [pins_off_track $inst $layer_name]]} {
            error "floorplan: [$inst getName] has $missed $layer_name pins off the top's tracks"
        }
    }
    $inst setPlacementStatus FIRM
    lappend lane_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    puts [format "floorplan: lane %d at (%.3f, %.3f) %s" $index [microns [$box xMin]] [microns [$box yMin]] $orientation]
}
puts [format "floorplan: middle channel %.3f um, lane columns %.3f um apart with %.3f um channels" \
    [microns [expr {$north_y - $south_y - $lane_height_dbu}]] $column_pitch $column_gap]

# Cut the rows under the lanes, so that no row lies there without taps
# Rows that ended exactly on a lane's edge laid their M1 and M2 rails against its obstructions, 8,376 shorts in run 6.
# Rails just beyond a lane's south edge took their grid vias onto its clock and scan pins' M5 access in run 13.
cut_rows -halo_width_x $lane_row_halo -halo_width_y $lane_row_halo_y

# Fence the hub cells into the west column
# The region is inclusive, so that repair and clock buffers may join the hub cells there.
set hub_box [list $die_margin $die_margin [expr {$die_margin + $hub_width}] [expr {$die_margin + $core_height}]]
set region [odb::dbRegion_create $block hub]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $hub_box { expr {round($value * $dbu)} }]
set group [odb::dbGroup_create $region hub]
set hub_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getName] ne $tie_master} {
        $group addInst $inst
        incr hub_cells
    }
}
puts "floorplan: $hub_cells hub cells in the fence"

# Take the lanes' unused inputs off the synthesized tie
set tie [$db findMaster $tie_master]
set tied {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} {
        continue
    }
    set net [[$inst findITerm L] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $lane_master} {
            lappend tied $iterm
        }
    }
}
foreach iterm $tied {
    $iterm disconnect
}

# Sort the tied pins by lane edge, south to north
set edges [dict create]
foreach iterm $tied {
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set lane_box [$inst getBBox]
    set side [expr {$pin_x < [microns [expr {([$lane_box xMin] + [$lane_box xMax]) / 2}]] ? "west" : "east"}]
    dict lappend edges "[$inst getName] $side" [list $pin_y $iterm]
}

# Give each run of tied pins its own tie cell in the channel beside them
set tie_width [microns [$tie getWidth]]
set tie_count 0
set taken [dict create]
dict for {key pins} $edges {
    lassign $key lane_name side
    set lane_box [[$block findInst $lane_name] getBBox]
    if {$side eq "west"} {
        set x [expr {[microns [$lane_box xMin]] - 1.0 - $tie_width}]
    } else {
        set x [expr {[microns [$lane_box xMax]] + 1.0}]
    }
    set x [expr {floor($x / $site_width) * $site_width}]
    set pins [lsort -real -index 0 $pins]
    for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
        set run [lrange $pins $first [expr {$first + $tie_fanout - 1}]]
        set middle [lindex $run [expr {[llength $run] / 2}] 0]
        set row [expr {int(floor(($middle - $die_margin) / $row_height))}]
        while {[dict exists $taken "$x $row"]} {
            incr row
        }
        dict set taken "$x $row" 1
        set y [expr {$die_margin + $row * $row_height}]
        set cell [odb::dbInst_create $block $tie "tie_low_$tie_count"]
        $cell setOrient [expr {$row % 2 ? "MX" : "R0"}]
        set net [odb::dbNet_create $block "tie_low_net_$tie_count"]
        [$cell findITerm L] connect $net
        foreach pin $run {
            [lindex $pin 1] connect $net
        }
        $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $cell setPlacementStatus PLACED
        incr tie_count
    }
}
puts "floorplan: [llength $tied] tied lane inputs on $tie_count tie cells"

# Add taps in every free stretch of every row, since rows beside the lanes are too short for the tap command
set tap [$db findMaster $tap_master]
set tap_width [microns [$tap getWidth]]
set tap_count 0
set row_index 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_low [microns [$row_box yMin]]
    set row_high [microns [$row_box yMax]]
    set stretches [list [list [microns [$row_box xMin]] [microns [$row_box xMax]]]]
    foreach box [lsort -real -index 0 $lane_boxes] {
        lassign $box x_low y_low x_high y_high
        if {$y_high <= $row_low || $y_low >= $row_high} {
            continue
        }
        set cut {}
        foreach stretch $stretches {
            lassign $stretch start end
            if {$x_high <= $start || $x_low >= $end} {
                lappend cut $stretch
                continue
            }
            if {$x_low > $start} {
                lappend cut [list $start $x_low]
            }
            if {$x_high < $end} {
                lappend cut [list $x_high $end]
            }
        }
        set stretches $cut
    }
    set orientation [$row getOrient]
    foreach stretch $stretches {
        lassign $stretch start end
        set positions [list $start]
        set x [expr {$start + ($row_index % 2 ? $tap_distance : 2 * $tap_distance)}]
        while {$x < $end - $tap_width} {
            lappend positions $x
            set x [expr {$x + 2 * $tap_distance}]
        }
        if {$end - [lindex $positions end] > $tap_distance} {
            lappend positions [expr {$end - $tap_width}]
        }
        foreach x $positions {
            set x [expr {$start + round(($x - $start) / $site_width) * $site_width}]
            set cell [odb::dbInst_create $block $tap "tap_$tap_count"]
            $cell setOrient $orientation
            $cell setLocation [expr {round($x * $dbu)}] [$row_box yMin]
            $cell setPlacementStatus FIRM
            incr tap_count
        }
    }
    incr row_index
}
puts "floorplan: $tap_count taps"

# Place pins along one edge, evenly over the tracks of the given layers
# West and east edges run north to south, north and south edges west to east.
proc place_edge {pins edge layers low high} {
    global block tech dbu die_width die_height
    set tracks {}
    foreach layer_name $layers {
        set grid [$block findTrackGrid [$tech findLayer $layer_name]]
        set values [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
        foreach value $values {
            set value [expr {double($value) / $dbu}]
            if {$value >= $low && $value <= $high} {
                lappend tracks [list $value $layer_name]
            }
        }
    }
    set tracks [lsort -real -index 0 $tracks]
    if {$edge in {west east}} {
        set tracks [lreverse $tracks]
    }
    set count [llength $pins]
    if {$count > [llength $tracks]} {
        error "floorplan: $count pins for [llength $tracks] tracks on the $edge edge"
    }
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $tracks [expr {$index * [llength $tracks] / $count}]] value layer
        switch $edge {
            west { set location [list 0.0 $value] }
            east { set location [list $die_width $value] }
            south { set location [list $value 0.0] }
            north { set location [list $value $die_height] }
        }
        place_pin -pin_name [lindex $pins $index] -layer $layer -location $location -force_to_die_boundary
    }
}

# Place the argument port in the north half of the west edge, most significant bit north
set middle [expr {$die_height / 2}]
set argument_pins {arg_valid arg_ready}
for {set bit 77} {$bit >= 0} {incr bit -1} {
    lappend argument_pins "arg_data\[$bit\]"
}
place_edge $argument_pins west $pin_layers [expr {$middle + 1.0}] [expr {$die_height - 2.0}]

# Place the result port in the south half
set result_pins {res_valid res_ready}
for {set bit 587} {$bit >= 0} {incr bit -1} {
    lappend result_pins "res_data\[$bit\]"
}
place_edge $result_pins west $pin_layers 2.0 [expr {$middle - 1.0}]

# Place scan on the south edge in chain order, over the whole width
# Spreading them keeps each lane's scan wires short, since the functional mode times them too.
set scan_pins {scan_en}
set chain_list {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
        lappend chain_list $chain
    }
}
foreach chain [lsort -integer $chain_list] {
    lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge $scan_pins south [list $south_pin_layer] 2.0 [expr {$die_width - 14.0}]

# Place the clock at the northeast corner and the reset at the north end of the hub
place_edge {clk} north [list $clock_pin_layer] [expr {$die_width - 3.0}] [expr {$die_width - 2.0}]
place_edge {rst_n} north [list $clock_pin_layer] [expr {$die_margin + $hub_width / 2}] [expr {$die_margin + $hub_width / 2 + 1.0}]

# Bound the routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

report_design_area
write_db $build_dir/2_1_floorplan.odb
write_def $build_dir/2_1_floorplan.def
