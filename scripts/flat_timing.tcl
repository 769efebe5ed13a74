# Flat setup and hold of the links across both levels

source [file join [file dirname [info script]] flat_open.tcl]

# Give the worst path end through some pins, or an empty string
proc worst_end {delay pins} {
    if {$pins eq "*"} {
        set ends [find_timing_paths -path_delay $delay -group_path_count 1]
    } else {
        if {[llength $pins] == 0} {
            return {}
        }
        set ends [find_timing_paths -path_delay $delay -through $pins -group_path_count 1]
    }
    set worst {}
    foreach end $ends {
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} {
            continue
        }
        if {$worst eq "" || $slack < [get_property $worst slack]} {
            set worst $end
        }
    }
    return $worst
}

# Give the worst slack through some pins, or none
proc worst_slack {delay pins} {
    set end [worst_end $delay $pins]
    if {$end eq ""} {
        return none
    }
    return [get_property $end slack]
}

# Pick the bits of a lane port, or the bits of one slot of it
proc port_bits {lane port {slot -1} {width 0}} {
    set chosen {}
    foreach pin [get_pins -quiet "$lane/$port*"] {
        if {![regexp "/$port\\\[(\\d+)\\\]\$" [get_full_name $pin] -> bit]} {
            continue
        }
        if {$slot < 0 || ($bit >= $slot * $width && $bit < ($slot + 1) * $width)} {
            lappend chosen $pin
        }
    }
    return $chosen
}

# Read the link widths from the linked lane, since the netlist decides them
set lanes $::env(FLAT_LANES)
set count [llength $lanes]
set sample [lindex $lanes 0]
set slots [llength [port_bits $sample ftw_rst_n]]
set argument_width [llength [port_bits $sample arg_data]]
set result_width [llength [port_bits $sample res_data]]
if {$slots == 0 || $argument_width == 0 || $result_width == 0} {
    error "flat timing: $sample has no feedthrough slots or link data pins"
}
foreach {port width} [list ftw_arg_data $argument_width fte_arg_data $argument_width \
    ftw_res_data $result_width fte_res_data $result_width ftw_hold 1 fte_res_valid 1] {
    set found [llength [port_bits $sample $port]]
    if {$found != $slots * $width} {
        error "flat timing: $sample/$port has $found bits, not $slots slots of $width"
    }
}
# A column-0 lane carries every other column's link, so a row has one column more than a lane has slots.
set columns [expr {$slots + 1}]
puts "flat timing: $count lanes, $slots slots, links of $argument_width argument and $result_width result data bits"

set out [open $::env(FLAT_OUT) w]
set rows {}
proc row {name pins} {
    global out rows
    set setup [worst_slack max $pins]
    set hold [worst_slack min $pins]
    puts $out "$name\t$setup\t$hold"
    lappend rows [list $name $setup $hold]
    puts "flat timing: $name setup $setup hold $hold"
}

# Time the whole design
row all *

# Time the scan enable network from its port, which only the shift mode leaves free
# In func mode a row with no path says held; a path found there is timed like any other.
set enable_paths [concat [worst_end max [get_ports scan_en]] [worst_end min [get_ports scan_en]]]
if {$::env(FLAT_MODE) ne "shift" && [llength $enable_paths] == 0} {
    puts $out "scan enable\theld\theld"
    lappend rows [list "scan enable" held held]
} else {
    row "scan enable" [get_ports scan_en]
}

# Time each lane's own link both ways
foreach lane $lanes {
    regexp {u_lane_(\d+)$} $lane -> index
    row "lane $index argument" [get_pins -quiet [list $lane/arg_data* $lane/arg_valid $lane/hold $lane/rst_n]]
    row "lane $index result" [get_pins -quiet [list $lane/res_data* $lane/res_valid]]
}

# Time every live feedthrough slot, west-edge inputs for arguments and east-edge inputs for results
foreach lane $lanes {
    regexp {u_lane_(\d+)$} $lane -> index
    set column [expr {$index % $columns}]
    for {set slot 0} {$slot < $slots} {incr slot} {
        set carried [expr {$index + 1 + $slot}]
        if {$column + 1 + $slot >= $columns || $carried >= $count} {
            continue
        }
        set argument [concat [port_bits $lane ftw_arg_data $slot $argument_width] [port_bits $lane ftw_arg_valid $slot 1] \
            [port_bits $lane ftw_hold $slot 1] [port_bits $lane ftw_rst_n $slot 1]]
        set result [concat [port_bits $lane fte_res_data $slot $result_width] [port_bits $lane fte_res_valid $slot 1]]
        row "lane $index slot $slot argument (lane $carried)" $argument
        row "lane $index slot $slot result (lane $carried)" $result
    }
}
close $out

# Write the worst path of each link group pin by pin, for the bus plan and the port budgets
set detail [open "[file rootname $::env(FLAT_OUT)]_segments.tsv" w]
set period [get_property [get_clocks core_clk] period]
puts $detail [join [list session $::env(FLAT_MODE) $::env(FLAT_CORNER) $period $slots $argument_width $result_width] \t]

# Note where the clock reaches each lane's pin and its registers
# The register nearest the mean arrival stands for the lane's port budgets, as at_mean_arrival picks it at lane level.
set lane_sinks [dict create]
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set slash [string first / $name]
    if {$slash < 0 || [string first / $name [expr {$slash + 1}]] < 0} {
        continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || [string match fakeram* $master] || [string match spare_g* [get_property $cell name]]} {
        continue
    }
    dict lappend lane_sinks [string range $name 0 [expr {$slash - 1}]] $pin
}
foreach lane $lanes {
    set clock_pin [get_pins $lane/clk]
    set middles {}
    set sinks [dict get $lane_sinks $lane]
    foreach pin $sinks {
        lappend middles [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    }
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    set reference {}
    foreach pin $sinks middle $middles {
        if {$reference eq "" || abs($middle - $mean) < $best} {
            set reference $pin
            set best [expr {abs($middle - $mean)}]
        }
    }
    puts $detail [join [list clock $lane [get_property $clock_pin arrival_max_rise] [get_property $clock_pin arrival_min_rise] \
        $mean [get_full_name $reference] [get_property $reference arrival_max_rise] [get_property $reference arrival_min_rise] \
        [llength $sinks]] \t]
}

# Give the clock arrival at the register that launches a path, late for setup and early for hold
proc launch_arrival {start delay} {
    set cell [get_cells -quiet -of_objects $start]
    if {$cell eq ""} {
        return none
    }
    set clock_pin [get_pins -quiet "[get_full_name $cell]/CLK"]
    if {$clock_pin eq ""} {
        return none
    }
    return [get_property $clock_pin [expr {$delay eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
}

# Write the end of one path and its arrival at every pin
proc write_path {label delay pins} {
    global detail
    set end [worst_end $delay $pins]
    if {$end eq ""} {
        puts $detail [join [list path $label $delay none] \t]
        return
    }
    set start [get_property $end startpoint]
    puts $detail [join [list path $label $delay [get_property $end slack] [get_full_name $start] \
        [get_full_name [get_property $end endpoint]] [launch_arrival $start $delay] \
        [sta::time_sta_ui [$end target_clk_delay]] [sta::time_sta_ui [$end target_clk_arrival]] \
        [sta::time_sta_ui [$end margin]] [sta::time_sta_ui [$end crpr]] [sta::time_sta_ui [$end required]]] \t]
    foreach point [get_property $end points] {
        puts $detail [join [list point [get_full_name [get_property $point pin]] [get_property $point arrival]] \t]
    }
}

# Take each signal group of every lane's own link
set groups {
    argument {arg_valid arg_data*}
    hold {hold}
    reset {rst_n}
    result_valid {res_valid}
    result_data {res_data*}
    scan_in {scan_in*}
    scan_out {scan_out*}
}
foreach lane $lanes {
    regexp {u_lane_(\d+)$} $lane -> index
    foreach {group ports} $groups {
        set pins [get_pins -quiet [lmap port $ports { string cat $lane/ $port }]]
        foreach delay {max min} {
            write_path "$index $group" $delay $pins
        }
    }
}
close $detail

# Write the hand-off reports of the session
if {[info exists ::env(FLAT_REPORTS)]} {
    set prefix [file join $::env(FLAT_REPORTS) "$::env(FLAT_MODE)_$::env(FLAT_CORNER)"]

    # Summarize slack
    set summary [open ${prefix}_summary.rpt w]
    puts $summary "Flat timing of both levels with extracted parasitics, mode $::env(FLAT_MODE), corner $::env(FLAT_CORNER)"
    puts $summary "Netlists $::env(FLAT_TOP_NETLIST) $::env(FLAT_LANE_NETLIST)"
    puts $summary "Parasitics $::env(FLAT_TOP_SPEF) $::env(FLAT_LANE_SPEF)"
    puts $summary "Period [format %.1f $period] ps\n"
    foreach delay {max min} check {setup hold} {
        puts $summary [format "%-5s worst slack %9.1f ps  total negative slack %9.1f ps  failing endpoints %d" $check \
            [sta::time_sta_ui [sta::worst_slack_cmd $delay]] [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]] \
            [sta::endpoint_violation_count $delay]]
    }
    puts $summary [format "\n%-40s %10s %10s" segment "setup ps" "hold ps"]
    foreach entry $rows {
        lassign $entry name setup hold
        puts $summary [format "%-40s %10s %10s" $name \
            [expr {$setup in {none held} ? $setup : [format %.1f $setup]}] [expr {$hold in {none held} ? $hold : [format %.1f $hold]}]]
    }
    close $summary

    # Report the worst paths of the design
    set fields {slew cap input_pins fanout}
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
        -fields $fields -digits 1 > ${prefix}_setup_paths.rpt
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
        -fields $fields -digits 1 > ${prefix}_hold_paths.rpt

    # Report the worst path of each link, both ways
    foreach check {setup hold} delay {max min} {
        set file ${prefix}_link_${check}.rpt
        close [open $file w]
        foreach lane $lanes {
            foreach ports {{arg_valid arg_data* hold rst_n} {res_valid res_data*}} {
                set pins [get_pins -quiet [lmap port $ports { string cat $lane/ $port }]]
                report_checks -path_delay $delay -through $pins -format full_clock_expanded -fields $fields \
                    -digits 1 >> $file
            }
        }
    }
    puts "flat timing: reports written to $::env(FLAT_REPORTS)"
}
