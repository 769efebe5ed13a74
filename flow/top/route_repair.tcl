# Top clock balance and repair on routed wires

set design_input $::env(TOP_INPUT)
source [file join [file dirname [info script]] open.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set extract_args [list -ext_model_file $kit/rcx_patterns.rules]
extract_parasitics {*}$extract_args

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

# Measure the hub's registers and each column's lane pin on extracted wires
proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}
proc hub_arrivals {} {
    global lane_master
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master ne $lane_master && ![string match ICG* $master]} {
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
        set last [expr {max($last, $pin + $lane_latency(max))}]
    }
    puts $lines
    puts [format "%s: registers %.1f to %.1f ps, spread %.1f ps" $label $first $last [expr {$last - $first}]]
}
report_balance "route repair, routed"

# Set each column's delay chain so that its lanes' registers meet the hub's mean arrival
# The tree stage sized the chains on placement estimates, which priced the trunk slower than the extracted wires.
set arrivals [hub_arrivals]
set hub_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set pin_target [expr {$hub_mean - $lane_middle}]
puts [format "route repair: hub mean %.1f ps, lane pins aimed at %.1f ps" $hub_mean $pin_target]

proc chain_cells {column} {
    global block
    set cells {}
    for {set index 0} {[set inst [$block findInst clock_delay_${column}_$index]] ne "NULL"} {incr index} {
        lappend cells $inst
    }
    return $cells
}
global_route -start_incremental
set touched {}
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
    set wanted [expr {max(0, $count + round(($pin_target - $pin) / $stage))}]
    puts [format "route repair: column %d pin %.1f ps, chain of %d at %.1f ps a stage, %d wanted" \
        $column $pin $count $stage $wanted]
    if {$wanted >= $count} {
        continue
    }

    # Cut the chain after its first wanted stages and drive the tap from there
    # The tree stage kept the chain's cells and nets untouched, so they are freed for the edit and kept again after.
    set tap_input [$tap findITerm A]
    foreach inst [concat $cells [list $tap]] {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ne "POWER" && [$iterm getSigType] ne "GROUND"} {
                [$iterm getNet] setDoNotTouch 0
            }
        }
    }
    $tap_input disconnect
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
    set new_net [expr {$wanted == 0 ? $first_input : [[[lindex $cells [expr {$wanted - 1}]] findITerm Y] getNet]}]
    $tap_input connect $new_net
    foreach inst [concat [lrange $cells 0 [expr {$wanted - 1}]] [list $tap]] {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
    lappend touched $new_net
}
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -droute_time_limit $route_time_limit
extract_parasitics {*}$extract_args
report_balance "route repair, balanced"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair hold and setup on extracted wires, then route the changes
file mkdir $build_dir/reports
set drc_report $build_dir/reports/5_3_route_drc.rpt
global_route -start_incremental
repair_timing -hold -hold_margin $route_repair_hold_margin
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -droute_time_limit $route_time_limit -output_drc $drc_report

# Count the markers and antennas left, and report timing on extracted wires
set markers 0
if {[file exists $drc_report]} {
    set stream [open $drc_report]
    set markers [llength [regexp -all -inline {violation type} [read $stream]]]
    close $stream
}
puts "route repair: $markers markers"
set antennas [check_antennas -report_file $build_dir/reports/5_3_antenna.rpt]
puts "route repair: $antennas antenna violations"
write_db $build_dir/5_3_route_repair.odb

extract_parasitics {*}$extract_args
report_balance "route repair, repaired"
report_worst_slack -max -digits 1 > $build_dir/reports/5_3_worst_slack.rpt
report_tns -max -digits 1 > $build_dir/reports/5_3_tns.rpt
report_worst_slack -min -digits 1 > $build_dir/reports/5_3_worst_hold.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap} -digits 1 > $build_dir/reports/5_3_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build_dir/reports/5_3_hold.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
write_def $build_dir/5_3_route_repair.def
