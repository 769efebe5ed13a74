# Open both levels flat with parasitics

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(FLAT_CORNER)
set_thread_count $::env(FLAT_THREADS)

# Read the kit's views and the SRAM's
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL SRAM} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach flavor {RVT LVT SLVT SRAM} {
        set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*.lib*]]
        if {$found eq ""} {
            error "flat open: no $group $flavor library at $corner"
        }
        read_liberty [lindex $found 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# Link the top over the lane's netlist
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_LANE_NETLIST)
link_design -hier bfu

# Read the parasitics of the top, then of each lane under its instance
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $::env(FLAT_LANES) {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
}

# Give the port delays the reference of the top's own sign-off: the register nearest the mean clock arrival over the
# unit's port registers, which are the top's registers. The lanes' registers stand inside their timing views there,
# and counting them in the mean moved the reference 58 ps early at FF (run 41 layout), which no port register sees.
proc flat_port_reference {clock} {
    set_propagated_clock [get_clocks $clock]
    set pins {}
    set middles {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[string first / [get_full_name $pin]] != [string last / [get_full_name $pin]]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $cell ref_name]] || [get_property $cell is_macro]} {
            continue
        }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            error "flat open: no clock arrival at [get_full_name $pin]"
        }
        lappend pins $pin
        lappend middles [expr {($late + $early) / 2}]
    }
    if {![llength $pins]} {
        error "flat open: the top has no register on $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    set reference {}
    foreach pin $pins middle $middles {
        if {$reference eq "" || abs($middle - $mean) < $best} {
            set reference $pin
            set best [expr {abs($middle - $mean)}]
        }
    }
    puts [format "flat open: port reference %s, %.1f ps, mean over %d top registers %.1f ps" [get_full_name $reference] \
        [expr {$mean + $best}] [llength $pins] $mean]
    return [list -clock $clock -reference_pin $reference]
}

# Constrain the top in the session's mode, with port budgets counted from the built tree
# The session's copy of the SDC takes the port reference above in place of the sign-off command's at_mean_arrival,
# which would count every register of the flat netlist.
set sdc_text [read [set sdc_in [open $::env(FLAT_SDC)]]]
close $sdc_in
set reference_call {[at_mean_arrival core_clk]}
set at [string first $reference_call $sdc_text]
if {$at < 0 || [string first $reference_call $sdc_text [expr {$at + 1}]] >= 0} {
    error "flat open: $::env(FLAT_SDC) does not take its port reference from at_mean_arrival core_clk exactly once"
}
set sdc_text [string replace $sdc_text $at [expr {$at + [string length $reference_call] - 1}] {[flat_port_reference core_clk]}]
set sdc_copy [file join [file dirname $::env(FLAT_OUT)] "flat_$::env(FLAT_MODE)_$::env(FLAT_CORNER).sdc"]
set sdc_out [open $sdc_copy w]
puts -nonewline $sdc_out $sdc_text
close $sdc_out
set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
set ::clock_tree_built 1
read_sdc $sdc_copy
set_propagated_clock [all_clocks]
