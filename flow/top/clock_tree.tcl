# Top clock tree

set design_input $::env(TOP_BUILD)/3_3_detail_place.odb
source [file join [file dirname [info script]] open.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Sort the clock sinks into lane pins by column and hub pins
set clock_net [[$block findBTerm clk] getNet]
set lane_pins [dict create]
set lane_boxes [dict create]
set hub_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $lane_master} {
        regexp {u_lane_([0-9]+)$} [$inst getName] -> index
        dict lappend lane_pins [expr {$index % 4}] $iterm
        dict set lane_boxes $index [$inst getBBox]
    } else {
        lappend hub_pins $iterm
    }
}
if {[dict size $lane_boxes] != 8} {
    error "clock tree: [dict size $lane_boxes] lane clock pins, expected 8"
}

# Find the channels from the lanes and the hub fence
set south_top [microns [[dict get $lane_boxes 4] yMax]]
set north_bottom [microns [[dict get $lane_boxes 0] yMin]]
set middle_y [expr {($south_top + $north_bottom) / 2}]
set die [$block getDieArea]
set die_top [microns [$die yMax]]
set east_x [expr {([microns [[dict get $lane_boxes 3] xMax]] + [microns [$die xMax]] - $die_margin) / 2}]
set hub_east [microns [[lindex [[$block findRegion hub] getBoundaries] 0] xMax]]

# Lay out the trunk: south down the east strip, then west along the middle channel
# A buffer stands at each lane column, where it drives the pair of lanes, and at each channel crossing between.
set points [list [list drop_0 $east_x [expr {$die_top - 6.0}]] \
    [list drop_1 $east_x [expr {($die_top + $middle_y) / 2}]] \
    [list turn $east_x $middle_y]]
for {set column 3} {$column >= 0} {incr column -1} {
    set box [dict get $lane_boxes $column]
    lappend points [list column_$column [microns [expr {([$box xMin] + [$box xMax]) / 2}]] $middle_y]
    lappend points [list crossing_$column [expr {[microns [$box xMin]] - $channel_width / 2}] $middle_y]
}
lappend points [list hub [expr {$hub_east - 4.0}] $middle_y]

# Take every sink off the port net
foreach iterm [concat {*}[dict values $lane_pins] $hub_pins] {
    $iterm disconnect
}

# Place the trunk buffers and chain them from the port
set trunk_master [$db findMaster $clock_trunk_cell]
set previous $clock_net
set trunk_nets {}
set lane_taps {}
foreach point $points {
    lassign $point name x y
    set buffer [odb::dbInst_create $block $trunk_master clock_trunk_$name]
    set row [expr {int(floor(($y - $die_margin) / $row_height))}]
    $buffer setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $buffer setLocation [expr {round($x / $site_width) * round($site_width * $dbu)}] [expr {round(($die_margin + $row * $row_height) * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block clock_trunk_$name]
    $previous setSigType CLOCK
    [$buffer findITerm Y] connect $previous
    lappend trunk_nets $previous
    if {[regexp {^column_([0-9])$} $name -> column]} {
        foreach iterm [dict get $lane_pins $column] {
            lappend lane_taps [list $iterm $previous]
        }
    }
}
foreach iterm $hub_pins {
    $iterm connect $previous
}

# Give each lane its own tap beside its clock pin, so that the lane's pin load stays off the trunk
set tap_master [$db findMaster $clock_tap_cell]
foreach tap $lane_taps {
    lassign $tap iterm trunk_net
    set lane [$iterm getInst]
    set pin_box [$iterm getBBox]
    set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set y [expr {[microns [$pin_box yMin]] > $middle_y ? $north_bottom - 2 * $row_height : $south_top + $row_height}]
    set row [expr {int(floor(($y - $die_margin) / $row_height))}]
    set name [regsub -all {[^A-Za-z0-9_]} [$lane getName] _]
    set buffer [odb::dbInst_create $block $tap_master clock_tap_$name]
    $buffer setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $buffer setLocation [expr {round($x / $site_width) * round($site_width * $dbu)}] [expr {round(($die_margin + $row * $row_height) * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $trunk_net
    set tap_net [odb::dbNet_create $block clock_tap_$name]
    $tap_net setSigType CLOCK
    [$buffer findITerm Y] connect $tap_net
    $iterm connect $tap_net
}
puts "clock tree: trunk of [llength $points] buffers, [llength $hub_pins] hub sinks"

# Build the hub's tree below the trunk, the gated branches included
# Only the listed nets get a tree, so the trunk stays as laid out.
set tree_nets [list [$previous getName]]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend tree_nets [$gated getName]
        }
    }
}
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_tree_cells -root_buf $clock_trunk_cell \
    -sink_clustering_size 20 -sink_clustering_max_diameter 40 -max_skew 20
set_propagated_clock [all_clocks]

# Free the nets from the lanes to the hub for hold repair, as the hub's clock comes last
# The lane-to-lane feedthrough nets and the tie nets stay kept.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_master} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal] || ![$net isDoNotTouch]} {
            continue
        }
        set to_lane 0
        foreach load [$net getITerms] {
            if {[[[$load getInst] getMaster] getName] eq $lane_master && [$load isInputSignal]} {
                set to_lane 1
            }
        }
        if {!$to_lane} {
            $net setDoNotTouch 0
        }
    }
}

# Count port budgets from the built tree, then repair and legalize
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
check_placement -verbose

# Report clock arrivals at the lanes and the hub
estimate_parasitics -placement
report_clock_skew > $build_dir/reports/4_1_clock_skew.rpt
report_clock_latency > $build_dir/reports/4_1_clock_latency.rpt
report_worst_slack -max -digits 1 > $build_dir/reports/4_1_worst_slack.rpt
report_tns -max -digits 1 > $build_dir/reports/4_1_tns.rpt
report_worst_slack -min -digits 1 > $build_dir/reports/4_1_worst_hold.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build_dir/reports/4_1_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build_dir/reports/4_1_hold.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_design_area

global_connect
write_db $build_dir/4_1_clock_tree.odb
write_def $build_dir/4_1_clock_tree.def
