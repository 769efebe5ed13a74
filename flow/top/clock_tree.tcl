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

# Find the middle channel, the east strip and the hub's east edge
set south_top [microns [[dict get $lane_boxes 4] yMax]]
set north_bottom [microns [[dict get $lane_boxes 0] yMin]]
set middle_y [expr {($south_top + $north_bottom) / 2}]
set die [$block getDieArea]
set die_top [microns [$die yMax]]
set east_x [expr {([microns [[dict get $lane_boxes 3] xMax]] + [microns [$die xMax]] - $die_margin) / 2}]
set hub_east [microns [[lindex [[$block findRegion hub] getBoundaries] 0] xMax]]

# Read the lane's own tree latency from its timing view
# The first table entry is taken, since the trunk's taps give the lane pin a sharp edge.
set view [open $view_dir/bfu_lane_ss.lib]
set view_text [read $view]
close $view
set clock_section [string range $view_text [string first {pin("clk")} $view_text] end]
foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\[^\}\]*values\\(\"(\[0-9.\]+)" $clock_section -> value]} {
        error "clock tree: the lane view has no ${kind}_clock_tree_path"
    }
    set lane_latency($kind) $value
}
puts [format "clock tree: lane tree %.1f to %.1f ps from its clock pin" $lane_latency(min) $lane_latency(max)]

# Place one clock cell on the row under a point, as the row's orientation asks
proc place_cell {name master_name x y} {
    global db block dbu die_margin row_height site_width
    set row [expr {int(floor(($y - $die_margin) / $row_height))}]
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation [expr {round(round($x / $site_width) * $site_width * $dbu)}] \
        [expr {round(($die_margin + $row * $row_height) * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}
# Name each clock net after its driver with a suffix, since a netlist may not give a net and a cell one name
proc clock_net {name} {
    global block
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    return $net
}

# Take every sink off the port net
foreach iterm [concat {*}[dict values $lane_pins] $hub_pins] {
    $iterm disconnect
}

# Lay out the trunk: down the east strip, then west along the middle channel
# A buffer stands at each lane column's clock pins, with more between where the stretch exceeds the spacing.
set stops [list [list drop $east_x [expr {$die_top - 4.0}]]]
set drop_length [expr {$die_top - 4.0 - $middle_y}]
set drop_count [expr {int(ceil($drop_length / $clock_trunk_spacing))}]
for {set step 1} {$step < $drop_count} {incr step} {
    lappend stops [list drop_$step $east_x [expr {$die_top - 4.0 - $step * $drop_length / $drop_count}]]
}
set previous_x $east_x
set column_x [dict create]
for {set column 3} {$column >= 0} {incr column -1} {
    set pin_box [[lindex [dict get $lane_pins $column] 0] getBBox]
    dict set column_x $column [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
}
set west_stops {}
dict for {column x} $column_x {
    lappend west_stops [list column_$column $x]
}
lappend west_stops [list hub [expr {$hub_east - 3.0}]]
lappend stops [list turn $east_x $middle_y]
foreach stop $west_stops {
    lassign $stop name x
    set gap [expr {$previous_x - $x}]
    set count [expr {int(ceil($gap / $clock_trunk_spacing))}]
    for {set step 1} {$step < $count} {incr step} {
        lappend stops [list ${name}_$step [expr {$previous_x - $step * $gap / $count}] $middle_y]
    }
    if {$name ne "hub"} {
        lappend stops [list $name $x $middle_y]
    }
    set previous_x $x
}

# Place the trunk's stages and chain them from the port
# The stages are inverters: a buffer is two stages in one cell, and the trunk's BUFx24 cells spent about 22 ps of their
# 37 ps a stage inside the cell at SS (run 41 layout). Each tap and the root then take the polarity of their node.
set previous $clock_net
set trunk_cells {}
set trunk_nets {}
set column_nets [dict create]
set column_inverted [dict create]
set inverted 0
foreach stop $stops {
    lassign $stop name x y
    set buffer [place_cell clock_trunk_$name $clock_trunk_cell $x $y]
    [$buffer findITerm A] connect $previous
    set previous [clock_net clock_trunk_$name]
    [$buffer findITerm Y] connect $previous
    set inverted [expr {$inverted ^ $clock_trunk_inverts}]
    lappend trunk_cells $buffer
    lappend trunk_nets $previous
    if {[regexp {^column_([0-9])$} $name -> column]} {
        dict set column_nets $column $previous
        dict set column_inverted $column $inverted
    }
}
set trunk_end $previous
set trunk_end_inverted $inverted

# Give each column a tap beside its pair of lane pins, on the channel's north half
set taps [dict create]
dict for {column trunk_net} $column_nets {
    set tap_master [expr {[dict get $column_inverted $column] ? $clock_tap_inverter : $clock_tap_cell}]
    set tap [place_cell clock_tap_$column $tap_master [dict get $column_x $column] [expr {$middle_y + $row_height}]]
    [$tap findITerm A] connect $trunk_net
    set tap_net [clock_net clock_tap_$column]
    [$tap findITerm Y] connect $tap_net
    foreach iterm [dict get $lane_pins $column] {
        $iterm connect $tap_net
    }
    dict set taps $column $tap
    lappend trunk_cells $tap
    lappend trunk_nets $tap_net
}

# Put the hub's tree root at the hub's east edge
set root [place_cell clock_hub_root [expr {$trunk_end_inverted ? $clock_root_inverter : $clock_root_cell}] \
    [expr {$hub_east - 3.0}] [expr {$middle_y - $row_height}]]
[$block findGroup hub] addInst $root
[$root findITerm A] connect $trunk_end
set root_net [clock_net clock_hub_root]
[$root findITerm Y] connect $root_net
foreach iterm $hub_pins {
    $iterm connect $root_net
}
lappend trunk_cells $root
lappend trunk_nets $trunk_end
puts "clock tree: trunk of [llength $stops] [[$db findMaster $clock_trunk_cell] getName] stages, [dict size $taps] lane taps, [llength $hub_pins] hub sinks, root [[$root getMaster] getName]"

# Split each large gated tree into regional subtrees, with a copy of the gate for each region
# A gate that drives hundreds of registers over the hub column gets a deep tree, so each copy takes a block of them.
set gate_copies 0
set gate_moves 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $x $y $iterm]
        }
    }
    # A gate is also copied where its registers stand taller than the span: the result FIFO's entry gates, 147 registers
    # over up to 206 um of the column, had the latest branches without a delay chain (runs 43 and 44).
    set parts [expr {int(ceil(double([llength $sinks]) / $clock_gate_sinks))}]
    if {[llength $sinks]} {
        set heights [lmap sink $sinks { lindex $sink 1 }]
        set span [microns [expr {[tcl::mathfunc::max {*}$heights] - [tcl::mathfunc::min {*}$heights]}]]
        set tall_parts [expr {int(ceil($span / $clock_gate_span))}]
    } else {
        set tall_parts 0
    }
    set parts [expr {max($parts, $tall_parts)}]
    if {$parts < 2} {
        # A gate small enough to stay whole moves to its registers' centre too. The placer leaves it beside its enable
        # logic, and link 7's data gate stood 200 um from its registers, which took two long stages of its tree
        # (93 ps at SS) and set the unit's latest register (run 41 layout).
        if {[llength $sinks]} {
            $inst setLocation [expr {round([tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 0 }]] / double([llength $sinks]))}] \
                [expr {round([tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / double([llength $sinks]))}]
            incr gate_moves
        }
        continue
    }

    # Cut the registers into bands by height, then each band by x
    set columns [expr {$tall_parts >= $parts ? 1 : int(ceil(sqrt($parts)))}]
    set bands [expr {int(ceil(double($parts) / $columns))}]
    set sinks [lsort -integer -index 1 $sinks]
    set per_band [expr {int(ceil(double([llength $sinks]) / $bands))}]
    set regions {}
    for {set band 0} {$band < $bands} {incr band} {
        set members [lsort -integer -index 0 [lrange $sinks [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]]
        set per_region [expr {int(ceil(double([llength $members]) / $columns))}]
        for {set column 0} {$column < $columns} {incr column} {
            set region [lrange $members [expr {$column * $per_region}] [expr {($column + 1) * $per_region - 1}]]
            if {[llength $region]} {
                lappend regions $region
            }
        }
    }

    # Keep the first region on the gate and give each other region a copy, each at its registers' centre
    set index 0
    foreach region $regions {
        set center_x [expr {round([tcl::mathop::+ {*}[lmap sink $region { lindex $sink 0 }]] / double([llength $region]))}]
        set center_y [expr {round([tcl::mathop::+ {*}[lmap sink $region { lindex $sink 1 }]] / double([llength $region]))}]
        if {$index == 0} {
            $inst setLocation $center_x $center_y
        } else {
            set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_region_$index"]
            [$inst getGroup] addInst $copy
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [clock_net "[$gated getName]_region_$index"]
            [$copy findITerm GCLK] connect $net
            foreach sink $region {
                [lindex $sink 2] disconnect
                [lindex $sink 2] connect $net
            }
            $copy setLocation $center_x $center_y
            $copy setPlacementStatus PLACED
            incr gate_copies
        }
        incr index
    }
}
puts "clock tree: $gate_copies gate copies, $gate_moves whole gates moved to their registers, at most $clock_gate_sinks registers behind each gate"

# Make every clock gate the strong SLVT gate of the settings, as the trunk and the tree buffers are SLVT
# The gates add a stage to every gated branch, and the hub's tree sets the unit's insertion delay.
set gate_swaps 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name] && ![string match *_SL $master_name]} {
        $inst swapMaster [$db findMaster $clock_gate_cell]
        incr gate_swaps
    }
}
puts "clock tree: $gate_swaps clock gates made $clock_gate_cell"

# Pull the hub's clock gates a quarter of the way toward the root
# The root's own tree then stays short, and each gate stays near its registers.
set root_box [$root getBBox]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] gate_x gate_y
        $inst setLocation [expr {round($gate_x + $clock_gate_pull * ([$root_box xMin] - $gate_x))}] \
            [expr {round($gate_y + $clock_gate_pull * ([$root_box yMin] - $gate_y))}]
    }
}
detailed_placement
set legal_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend legal_cells $inst
    }
}

# Build the hub's tree below its root, the gated branches included
# Only the listed nets get a tree, so the trunk stays as laid out.
set tree_nets [list [$root_net getName]]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend tree_nets [$gated getName]
        }
    }
}
set_wire_rc -clock -layer $clock_tree_layer
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_tree_cells -root_buf $clock_root_cell \
    -sink_clustering_size 30 -sink_clustering_max_diameter 50 -max_skew 20 -apply_ndr none
set_propagated_clock [all_clocks]

# Route the trunk wide on its own upper layers, and price it so
create_ndr -name clock_trunk -width [list M6:M7 $clock_trunk_width] -spacing [list M6:M7 $clock_trunk_wire_spacing]
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
set_wire_rc -clock -resistance $clock_trunk_resistance -capacitance $clock_trunk_capacitance
source [file join $hook_dir trunk_layers.tcl]
estimate_parasitics -placement

# Measure the arrivals at the lane pins, the hub's root and the hub's registers
proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}
proc lane_pin {column} {
    global lane_pins
    set iterm [lindex [dict get $lane_pins $column] 0]
    return [get_pins "[[$iterm getInst] getName]/clk"]
}
# Spare flops have their clock pins tied low, so they stay out
set hub_sinks {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master ne $lane_master && ![string match ICG* $master] && ![string match spare_g* [get_property $cell name]]} {
        lappend hub_sinks $pin
    }
}
proc hub_spread {} {
    global hub_sinks
    set arrivals [lmap pin $hub_sinks { arrival $pin }]
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
# Put a chain of delay buffers ahead of a clock pin, rebuilt whole each time
# The cells stand a site apart at the widest trim cell's pitch, since overlapping chains made the legalizer move trunk
# cells up to 610 um (run 31).
proc build_chain {name driver_net load_iterm count x y} {
    global db block clock_delay_cell clock_trim_cells site_width
    foreach inst [$block getInsts] {
        if {[string match ${name}_* [$inst getName]]} {
            set output [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        }
    }
    $load_iterm disconnect
    set net $driver_net
    set widest 0.0
    foreach master_name [concat $clock_delay_cell $clock_trim_cells] {
        set widest [expr {max($widest, [microns [[$db findMaster $master_name] getWidth]])}]
    }
    set step [expr {$widest + $site_width}]
    for {set index 0} {$index < $count} {incr index} {
        set cell [place_cell ${name}_$index $clock_delay_cell [expr {$x - 1.0 - $index * $step}] $y]
        [$cell findITerm A] connect $net
        set net [clock_net ${name}_$index]
        [$cell findITerm Y] connect $net
    }
    $load_iterm connect $net
}

set root_pin [get_pins clock_hub_root/Y]

# Collect the registers behind a clock net, through the tree's buffers, stopping at clock gates
proc clock_loads {net} {
    set loads {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach current $front {
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set master [[$iterm getInst] getMaster]
                if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
                    set output [[$iterm getInst] findITerm Y]
                    if {[$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                } else {
                    lappend loads $iterm
                }
            }
        }
        set front $next
    }
    return $loads
}
proc iterm_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc mean_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [arrival [iterm_pin $iterm]]}]
    }
    return [expr {$total / [llength $iterms]}]
}

# Balance the hub's gated branches against each other and against its free registers
# The tree builder leaves branches behind clock gates unbalanced, so each early branch gets a delay chain ahead of its gate or register.
proc hub_branches {} {
    global root_net
    set branches {}
    foreach iterm [clock_loads $root_net] {
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gated [[$inst findITerm GCLK] getNet]
            set sinks [expr {$gated eq "NULL" ? {} : [clock_loads $gated]}]
            if {[llength $sinks] == 0} {
                continue
            }
            lappend branches [list $iterm $sinks]
        } else {
            lappend branches [list $iterm [list $iterm]]
        }
    }
    return $branches
}
set branch_chains [dict create]
set branches [hub_branches]
set starts [dict create]
foreach branch $branches {
    dict set starts [[[lindex $branch 0] getInst] getId] [mean_arrival [lindex $branch 1]]
}
set latest [tcl::mathfunc::max {*}[dict values $starts]]

# Clock the capture stations of the column next to the hub earlier than the rest of the hub
# Their lanes' results reach them over a short wire, and at the common arrival they missed hold by up to
# 19.9 ps at FF before repair (run 81), against 33 ps or more to spare on the links that cross a lane.
set near_links [lmap iterm [dict get $lane_pins 0] { regsub {.*u_lane_} [[$iterm getInst] getName] "" }]
proc branch_advance {inst} {
    global near_links capture_advance
    if {[regexp {g_link\\?\[([0-9]+)\\?\]\.u_capture_station\.} [$inst getName] -> link] && $link in $near_links} {
        return $capture_advance
    }
    return 0.0
}
puts "clock tree: capture stations of links $near_links clocked $capture_advance ps early"
foreach round {1 2} {
    foreach branch $branches {
        lassign $branch iterm sinks
        set inst [$iterm getInst]
        set name clock_delay_branch_[$inst getId]
        set start [dict get $starts [$inst getId]]
        set built [expr {[dict exists $branch_chains $name] ? [dict get $branch_chains $name] : 0}]
        set stage [expr {$built ? ([mean_arrival $sinks] - $start) / $built : $clock_delay_guess}]
        set count [expr {max(0, round(($latest - [branch_advance $inst] - $start) / $stage))}]
        if {$count == $built} {
            continue
        }
        dict set branch_chains $name $count
        set driver_net [expr {$built ? [[[$block findInst ${name}_0] findITerm A] getNet] : [$iterm getNet]}]
        lassign [$inst getLocation] x y
        build_chain $name $driver_net $iterm $count [microns $x] [microns $y]
    }
    estimate_parasitics -placement
}
set branches [hub_branches]
set means [lmap branch $branches { mean_arrival [lindex $branch 1] }]
puts [format "clock tree: %d hub branches, %d delay chains, branch means %.1f to %.1f ps" [llength $branches] \
    [llength [lsearch -all -not [dict values $branch_chains] 0]] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]

lassign [hub_spread] hub_first hub_last
set hub_below [expr {($hub_first + $hub_last) / 2 - [arrival $root_pin]}]
set lane_middle [expr {($lane_latency(min) + $lane_latency(max)) / 2}]

# Aim every lane's registers and the hub's at one middle arrival, as early as the latest part allows
set natural [dict create]
dict for {column tap} $taps {
    dict set natural $column [arrival [lane_pin $column]]
}
set register_middle [expr {max([tcl::mathfunc::max {*}[dict values $natural]] + $lane_middle, [arrival $root_pin] + $hub_below)}]
set lane_target [expr {$register_middle - $lane_middle}]
set root_target [expr {$register_middle - $hub_below}]
puts [format "clock tree: hub tree %.1f ps below its root, lane pins aimed at %.1f ps, hub root at %.1f ps" \
    $hub_below $lane_target $root_target]

# Size each chain from a first guess of the stage delay, then twice more from what it gave
set stage_delay $clock_delay_guess
set chains [dict create]
dict for {column tap} $taps {
    dict set chains $column [list clock_delay_$column [dict get $column_nets $column] [$tap findITerm A] \
        [dict get $column_x $column] [expr {$middle_y + $row_height}] $lane_target [lane_pin $column]]
}
dict set chains hub [list clock_delay_hub $trunk_end [$root findITerm A] [expr {$hub_east - 3.0}] \
    [expr {$middle_y - $row_height}] $root_target $root_pin]
set counts [dict create]
dict for {key chain} $chains {
    lassign $chain name driver_net load_iterm x y target pin
    set start [arrival $pin]
    set count [expr {max(0, round(($target - $start) / $stage_delay))}]
    dict set counts $key [list $count $start]
    build_chain $name $driver_net $load_iterm $count $x $y
}
estimate_parasitics -placement
foreach pass {1 2} {
    dict for {key chain} $chains {
        lassign $chain name driver_net load_iterm x y target pin
        lassign [dict get $counts $key] count start
        if {$count == 0} {
            continue
        }
        set measured [expr {([arrival $pin] - $start) / $count}]
        set better [expr {max(0, round(($target - $start) / $measured))}]
        if {$better != $count} {
            dict set counts $key [list $better $start]
            build_chain $name $driver_net $load_iterm $better $x $y
        }
    }
    estimate_parasitics -placement
}

# Trim each chain by the size of its last cell, which moves its arrival a few ps
dict for {key chain} $chains {
    lassign $chain name driver_net load_iterm x y target pin
    set last NULL
    foreach iterm [[$load_iterm getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match clock_delay_* [[$iterm getInst] getName]]} {
            set last [$iterm getInst]
        }
    }
    if {$last eq "NULL"} {
        continue
    }
    set best_master [$last getMaster]
    set best_error [expr {abs([arrival $pin] - $target)}]
    foreach master_name $clock_trim_cells {
        $last swapMaster [$db findMaster $master_name]
        set error [expr {abs([arrival $pin] - $target)}]
        if {$error < $best_error} {
            set best_error $error
            set best_master [$last getMaster]
        }
    }
    $last swapMaster $best_master
}

# Keep the trunk, taps and chains as built, and hold the trunk, taps, root and the lane chains in the channel where they stand
# Left movable, the trunk was carried up to 610 um off the channel while the legalizer fitted the new chains (run 31).
foreach inst [$block getInsts] {
    if {[regexp {^clock_(trunk|tap|hub_root|delay_[0-3]_)} [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
    if {[regexp {^clock_(trunk|tap|delay|hub_root)} [$inst getName]]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
}

# Report the trunk's arrival at every tap
proc report_trunk {stream} {
    global taps lane_pins lane_latency chains root_pin
    puts $stream [format "%-10s %6s %10s %14s" tap cells "pin ps" "registers ps"]
    dict for {column tap} $taps {
        set pin_arrival [arrival [lane_pin $column]]
        set cells [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] clock_delay_${column}_*]]
        foreach iterm [dict get $lane_pins $column] {
            set lane [[$iterm getInst] getName]
            puts $stream [format "%-10s %6d %10.1f %6.1f - %5.1f" [regsub {.*\.} $lane {}] $cells $pin_arrival \
                [expr {$pin_arrival + $lane_latency(min)}] [expr {$pin_arrival + $lane_latency(max)}]]
        }
    }
    lassign [hub_spread] first last
    set cells [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] clock_delay_hub_*]]
    puts $stream [format "%-10s %6d %10.1f %6.1f - %5.1f" hub_root $cells [arrival $root_pin] $first $last]
}
file mkdir $build_dir/reports
set stream [open $build_dir/reports/4_1_trunk.rpt w]
report_trunk $stream
close $stream
report_trunk stdout

# Free the nets from the lanes to the hub for hold repair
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

# Legalize only the tree's buffers and the delay chains, the cells legalized before the tree standing locked
# Left free, the legalizer pushed repair buffers and tie cells out of the full channels, up to 610 um (run 31).
foreach inst $legal_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $legal_cells {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
estimate_parasitics -placement

# Trim the hub's branch chains where the legalizer put them
# The legalizer finds room for a chain cell up to 106 um from the gate that it drives, where its stage takes 40 to 80 ps
# in place of the 20 that it was sized for, and those branches held the hub's latest registers (run 96: 677.2 ps at
# sign-off). Measured where they stand, a chained branch later than the latest branch without a chain loses its slowest
# cells, each while the branch stays later than the target by more than half the cell's stage.
proc branch_rows {} {
    global root_net
    set rows {}
    set front [list $root_net]
    set starts {}
    while {[llength $front]} {
        set next {}
        foreach current $front {
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match clock_delay_branch_* [$inst getName]]} {
                    lappend starts $iterm
                } elseif {[string match BUF* $master] || [string match INV* $master]} {
                    set output [$inst findITerm Y]
                    if {[$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                } else {
                    lappend starts $iterm
                }
            }
        }
        set front $next
    }
    foreach iterm $starts {
        set cells {}
        while {[string match clock_delay_branch_* [[$iterm getInst] getName]]} {
            lappend cells [$iterm getInst]
            set load NULL
            foreach candidate [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
                if {[$candidate isInputSignal]} {
                    set load $candidate
                }
            }
            set iterm $load
        }
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gated [[$inst findITerm GCLK] getNet]
            set sinks [expr {$gated eq "NULL" ? {} : [clock_loads $gated]}]
        } else {
            set sinks [list $iterm]
        }
        if {[llength $sinks]} {
            lappend rows [list $cells $iterm $sinks]
        }
    }
    return $rows
}
proc driver_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [arrival [iterm_pin $iterm]]
        }
    }
    error "clock tree: net [$net getName] has no driver"
}
proc remove_chain_cell {inst} {
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    set kept [$in_net isDoNotTouch]
    $in_net setDoNotTouch 0
    $out_net setDoNotTouch 0
    $inst setDoNotTouch 0
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set load_kept {}
    foreach iterm $loads {
        lappend load_kept [[$iterm getInst] isDoNotTouch]
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    foreach iterm $loads kept_load $load_kept {
        $iterm connect $in_net
        [$iterm getInst] setDoNotTouch $kept_load
    }
    $in_net setDoNotTouch $kept
}
set trimmed_cells 0
foreach round {1 2 3} {
    set rows [branch_rows]
    set unchained {}
    foreach row $rows {
        lassign $row cells load sinks
        if {[llength $cells] == 0} {
            lappend unchained [expr {[mean_arrival $sinks] + [branch_advance [$load getInst]]}]
        }
    }
    set branch_target [tcl::mathfunc::max {*}$unchained]
    set removals {}
    foreach row $rows {
        lassign $row cells load sinks
        if {[llength $cells] == 0} {
            continue
        }
        set excess [expr {[mean_arrival $sinks] + [branch_advance [$load getInst]] - $branch_target}]
        set stages {}
        foreach cell $cells {
            set output [[$cell findITerm Y] getNet]
            set next_arrival [tcl::mathfunc::max {*}[lmap iterm [$output getITerms] {
                expr {[$iterm isInputSignal] ? [arrival [iterm_pin $iterm]] : 0.0}
            }]]
            lappend stages [list [expr {$next_arrival - [driver_arrival [[$cell findITerm A] getNet]]}] $cell]
        }
        foreach stage [lsort -real -decreasing -index 0 $stages] {
            lassign $stage delay cell
            if {$excess > $delay / 2} {
                lappend removals $cell
                set excess [expr {$excess - $delay}]
            }
        }
    }
    puts [format "clock tree: trim round %d, latest branch without a chain %.1f ps, %d chain cells removed" \
        $round $branch_target [llength $removals]]
    if {[llength $removals] == 0} {
        break
    }
    foreach cell $removals {
        remove_chain_cell $cell
    }
    incr trimmed_cells [llength $removals]
    estimate_parasitics -placement
}
set means [lmap row [branch_rows] { expr {[mean_arrival [lindex $row 2]] + [branch_advance [[lindex $row 1] getInst]]} }]
puts [format "clock tree: %d chain cells trimmed after legalization, branch means %.1f to %.1f ps" \
    $trimmed_cells [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
repair_timing -setup -setup_margin $repair_setup_margin
detailed_placement
check_placement -verbose

# Report clock arrivals and timing after the tree
estimate_parasitics -placement
set stream [open $build_dir/reports/4_1_trunk_repaired.rpt w]
report_trunk $stream
close $stream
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
