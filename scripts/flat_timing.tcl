# Flat setup and hold of the links across both levels

source [file join [file dirname [info script]] flat_open.tcl]

# Give the worst slack of the paths through some pins, or none
proc worst_slack {delay pins} {
    if {$pins eq "*"} {
        set ends [find_timing_paths -path_delay $delay -group_path_count 1]
    } else {
        if {[llength $pins] == 0} {
            return none
        }
        set ends [find_timing_paths -path_delay $delay -through $pins -group_path_count 1]
    }
    set worst none
    foreach end $ends {
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} {
            continue
        }
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Pick the pins of one feedthrough slot
proc slot_pins {lane port slot width} {
    set first [expr {$slot * $width}]
    set last [expr {$first + $width - 1}]
    set chosen {}
    foreach pin [get_pins -quiet "$lane/$port*"] {
        if {[regexp {\[(\d+)\]$} [get_full_name $pin] -> bit] && $bit >= $first && $bit <= $last} {
            lappend chosen $pin
        }
    }
    return $chosen
}

set out [open $::env(FLAT_OUT) w]
proc row {name pins} {
    global out
    set setup [worst_slack max $pins]
    set hold [worst_slack min $pins]
    puts $out "$name\t$setup\t$hold"
    puts "flat timing: $name setup $setup hold $hold"
}

# Time the whole design
row all *

# Time each lane's own link both ways
set lanes $::env(FLAT_LANES)
set count [llength $lanes]
foreach lane $lanes {
    regexp {u_lane_(\d+)$} $lane -> index
    row "lane $index argument" [get_pins -quiet [list $lane/arg_data* $lane/arg_valid $lane/hold $lane/rst_n]]
    row "lane $index result" [get_pins -quiet [list $lane/res_data* $lane/res_valid]]
}

# Time every live feedthrough slot, west-edge inputs for arguments and east-edge inputs for results
foreach lane $lanes {
    regexp {u_lane_(\d+)$} $lane -> index
    set column [expr {$index % 4}]
    for {set slot 0} {$slot < 3} {incr slot} {
        set carried [expr {$index + 1 + $slot}]
        if {$column + 1 + $slot > 3 || $carried >= $count} {
            continue
        }
        set argument [concat [slot_pins $lane ftw_arg_data $slot 78] [slot_pins $lane ftw_arg_valid $slot 1] \
            [slot_pins $lane ftw_hold $slot 1] [slot_pins $lane ftw_rst_n $slot 1]]
        set result [concat [slot_pins $lane fte_res_data $slot 588] [slot_pins $lane fte_res_valid $slot 1]]
        row "lane $index slot $slot argument (lane $carried)" $argument
        row "lane $index slot $slot result (lane $carried)" $result
    }
}
close $out
