# Top clock balance on routed wires

set design_input $::env(TOP_INPUT)
source [file join [file dirname [info script]] open.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file join $hook_dir extract.tcl]

# Read the lane's own tree latency from its timing view
set view [open $view_dir/bfu_lane_ss.lib]
set view_text [read $view]
close $view
set clock_section [string range $view_text [string first {pin("clk")} $view_text] end]
foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\[^\}\]*values\\(\"(\[0-9.\]+)" $clock_section -> value]} {
        error "route repair: the lane view has no ${kind}_clock_tree_path"
    }
    set lane_latency($kind) $value
}
set lane_middle [expr {($lane_latency(min) + $lane_latency(max)) / 2}]

# The latest lane register below a lane's clock pin, from the view's late table at the pin's slew
# The view's min and max are the early earliest and the late latest register, so its middle is no late mean, and the
# late latest moves with the slew that the tap gives the pin (50 ps at SS, about 3 ps later than the sharp edge).
set template [string range $view_text [string first {lu_table_template(template_3)} $view_text] end]
if {![regexp {variable_1 : input_net_transition;\s*index_1\("([^"]+)"\)} $template -> slew_index] ||
    ![regexp {timing_type : max_clock_tree_path;[^\}]*cell_rise\(template_3\) \{\s*values\("([^"]+)"\)} $clock_section -> latest_values]} {
    error "route repair: the lane view has no late clock tree table by input slew"
}
set slew_index [split $slew_index ,]
set latest_values [split $latest_values ,]
proc lane_latest {pin} {
    global slew_index latest_values
    set slew [get_property $pin slew_max_rise]
    for {set at 1} {$at < [llength $slew_index] - 1 && $slew > [lindex $slew_index $at]} {incr at} {}
    set x0 [lindex $slew_index [expr {$at - 1}]]
    set x1 [lindex $slew_index $at]
    set y0 [lindex $latest_values [expr {$at - 1}]]
    set y1 [lindex $latest_values $at]
    return [expr {[get_property $pin arrival_max_rise] + $y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Measure the hub's registers and each column's lane pin on extracted wires
proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}
proc hub_arrivals {} {
    global lane_master
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {$master ne $lane_master && ![string match ICG* $master] && ![string match spare_g* [get_property $cell name]]} {
            lappend arrivals [arrival $pin]
        }
    }
    return $arrivals
}
proc column_pin {column} {
    return [get_pins u_lane_$column/clk]
}
proc report_balance {label} {
    global lane_latency
    set arrivals [hub_arrivals]
    set hub_first [tcl::mathfunc::min {*}$arrivals]
    set hub_last [tcl::mathfunc::max {*}$arrivals]
    set lines [format "%s: hub registers %.1f to %.1f ps" $label $hub_first $hub_last]
    set first $hub_first
    set last $hub_last
    foreach column {0 1 2 3} {
        set pin [arrival [column_pin $column]]
        append lines [format ", column %d pin %.1f" $column $pin]
        set first [expr {min($first, $pin + $lane_latency(min))}]
        set last [expr {max($last, [lane_latest [column_pin $column]])}]
    }
    puts $lines
    puts [format "%s: registers %.1f to %.1f ps, spread %.1f ps" $label $first $last [expr {$last - $first}]]
}
report_balance "route repair, routed"

# Shorten the hub's branch chains that routing made later than the latest branch without one
# The tree stage pads each early branch up to the latest one on placement estimates. Routed, the chains came out slower
# than estimated, and chained branches held the hub's latest registers, 44 ps after the latest branch without a chain
# (run 44). Each such chain loses the stages that its latest register is late by, rounded up.
proc tree_loads {net} {
    set loads {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach current $front {
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {([string match BUF* $master] || [string match INV* $master]) && ![string match clock_delay_branch_* [$inst getName]]} {
                    set output [$inst findITerm Y]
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
proc iterm_arrival {iterm} {
    return [arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}
set branch_rows {}
foreach iterm [tree_loads [$block findNet clock_hub_root_net]] {
    set cells {}
    while {[string match clock_delay_branch_* [[$iterm getInst] getName]]} {
        lappend cells [$iterm getInst]
        set next {}
        foreach load [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
            if {[$load isInputSignal]} {
                set next $load
            }
        }
        set iterm $next
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set sinks [tree_loads [[$inst findITerm GCLK] getNet]]
    } else {
        set sinks [list $iterm]
    }
    if {[llength $sinks] == 0} {
        continue
    }
    set latest [tcl::mathfunc::max {*}[lmap sink $sinks { iterm_arrival $sink }]]
    lappend branch_rows [list $latest $cells $iterm]
}
set unchained {}
foreach row $branch_rows {
    if {[llength [lindex $row 1]] == 0} {
        lappend unchained [lindex $row 0]
    }
}
if {[llength $unchained] == 0} {
    error "route repair: every hub branch has a delay chain"
}
set branch_target [tcl::mathfunc::max {*}$unchained]
set touched {}
set trimmed 0
set cut_stages 0
global_route -start_incremental
foreach row $branch_rows {
    lassign $row latest cells load
    set count [llength $cells]
    if {$count == 0 || $latest <= $branch_target} {
        continue
    }
    set stage [expr {([arrival [get_pins [[lindex $cells end] getName]/Y]] - [arrival [get_pins [[lindex $cells 0] getName]/A]]) / $count}]
    set wanted [expr {max(0, $count - int(ceil(($latest - $branch_target) / $stage)))}]
    if {$wanted == $count} {
        continue
    }
    foreach inst $cells {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
                [$iterm getNet] setDoNotTouch 0
            }
        }
    }
    set end_net [expr {$wanted == 0 ? [[[lindex $cells 0] findITerm A] getNet] : [[[lindex $cells [expr {$wanted - 1}]] findITerm Y] getNet]}]
    $load disconnect
    foreach inst [lrange $cells $wanted end] {
        set output [[$inst findITerm Y] getNet]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "POWER" && [$iterm getSigType] ne "GROUND"} {
                $iterm disconnect
            }
        }
        odb::dbInst_destroy $inst
        if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
    $load connect $end_net
    lappend touched $end_net
    foreach inst [lrange $cells 0 [expr {$wanted - 1}]] {
        $inst setDoNotTouch 1
        [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
    incr trimmed
    incr cut_stages [expr {$count - $wanted}]
}
puts [format "route repair: latest hub branch without a chain %.1f ps, %d chains shortened by %d stages" \
    $branch_target $trimmed $cut_stages]
report_balance "route repair, branches trimmed"

# Set each column's delay chain so that its lanes' latest register comes no later than the hub's latest, less a margin
# The tree stage sizes the chains on placement estimates, which put the lanes 150 ps ahead of the hub once extracted (run 18).
# Aimed at the hub's mean with the view's middle, the lanes' late registers set the insertion delay (663.5 ps in run
# 46), and the flow's extraction put their pins 9.4 ps earlier than the sign-off's parasitics did.
set arrivals [hub_arrivals]
set hub_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set hub_latest [tcl::mathfunc::max {*}$arrivals]
set lane_target [expr {$hub_latest - $lane_pin_margin}]
puts [format "route repair: hub mean %.1f ps, latest %.1f ps, lanes' latest registers aimed at %.1f ps" $hub_mean $hub_latest $lane_target]

proc chain_cells {column} {
    global block
    set cells {}
    for {set index 0} {[set inst [$block findInst clock_delay_${column}_$index]] ne "NULL"} {incr index} {
        lappend cells $inst
    }
    return $cells
}
set added {}
foreach column {0 1 2 3} {
    set cells [chain_cells $column]
    set count [llength $cells]
    set tap [$block findInst clock_tap_$column]
    set pin [arrival [column_pin $column]]
    if {$count == 0} {
        puts "route repair: column $column has no delay chain"
        continue
    }
    set first_input [[[lindex $cells 0] findITerm A] getNet]
    set stage [expr {([arrival [get_pins clock_delay_${column}_[expr {$count - 1}]/Y]] - \
        [arrival [get_pins clock_delay_${column}_0/A]]) / $count}]
    set wanted [expr {max(0, $count + int(floor(($lane_target - [lane_latest [column_pin $column]]) / $stage)))}]
    puts [format "route repair: column %d pin %.1f ps, chain of %d at %.1f ps a stage, %d wanted" \
        $column $pin $count $stage $wanted]
    if {$wanted == $count} {
        continue
    }

    # Free the chain and its tap for the edit; the tree stage kept them untouched
    set tap_input [$tap findITerm A]
    foreach inst [concat $cells [list $tap]] {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ne "POWER" && [$iterm getSigType] ne "GROUND"} {
                [$iterm getNet] setDoNotTouch 0
            }
        }
    }
    set end_net [$tap_input getNet]
    $tap_input disconnect

    # Cut the chain after its first wanted stages, or add stages beside the tap
    if {$wanted < $count} {
        foreach inst [lrange $cells $wanted end] {
            set output [[$inst findITerm Y] getNet]
            foreach iterm [$inst getITerms] {
                $iterm disconnect
            }
            odb::dbInst_destroy $inst
            if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
                odb::dbNet_destroy $output
            }
        }
        set end_net [expr {$wanted == 0 ? $first_input : [[[lindex $cells [expr {$wanted - 1}]] findITerm Y] getNet]}]
        set cells [lrange $cells 0 [expr {$wanted - 1}]]
    } else {
        lassign [$tap getLocation] tap_x tap_y
        lappend touched $end_net
        for {set index $count} {$index < $wanted} {incr index} {
            set inst [odb::dbInst_create $block [$db findMaster $clock_delay_cell] clock_delay_${column}_$index]
            $inst setLocation $tap_x $tap_y
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect $end_net
            set end_net [odb::dbNet_create $block clock_delay_${column}_${index}_net]
            $end_net setSigType CLOCK
            [$inst findITerm Y] connect $end_net
            lappend cells $inst
            lappend added $inst
            lappend touched $end_net
        }
    }
    $tap_input connect $end_net
    lappend touched $end_net
    foreach inst [concat $cells [list $tap]] {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
}

# Legalize the added stages with every other cell locked
if {[llength $added]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
file mkdir $build_dir/reports
set drc_report $build_dir/reports/5_3_route_drc.rpt
detailed_route -droute_time_limit $route_time_limit -output_drc $drc_report {*}$route_layer_args
source [file join $hook_dir extract.tcl]
report_balance "route repair, balanced"


# Count the markers left, and report timing on extracted wires
set markers 0
if {[file exists $drc_report]} {
    set stream [open $drc_report]
    set markers [llength [regexp -all -inline {violation type} [read $stream]]]
    close $stream
}
puts "route repair: $markers markers"
report_worst_slack -max -digits 1 > $build_dir/reports/5_3_worst_slack.rpt
report_tns -max -digits 1 > $build_dir/reports/5_3_tns.rpt
report_worst_slack -min -digits 1 > $build_dir/reports/5_3_worst_hold.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

write_db $build_dir/5_3_route_repair.odb
write_def $build_dir/5_3_route_repair.def
