# Hub clock branches by their latest register, with each delay chain cell's distance from its load and its stage
# BRANCH_WIRES says whether the wires are extracted (a routed database) or estimated from placement.

set design_input $::env(TOP_INPUT)
source [file join [file dirname [info script]] open.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
switch $::env(BRANCH_WIRES) {
    extracted {
        set_routing_layers -signal $signal_layers -clock $clock_layers
        source [file join $hook_dir extract.tcl]
    }
    estimated {
        estimate_parasitics -placement
    }
    default {
        error "branches: BRANCH_WIRES is $::env(BRANCH_WIRES), not extracted or estimated"
    }
}
puts "branches: $::env(BRANCH_WIRES) wires of [file tail $design_input]"
proc arrival {pin} { return [get_property $pin arrival_max_rise] }
proc ipin {iterm} { return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
proc tree_loads {net} {
    set loads {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach current $front {
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {([string match BUF* $master] || [string match INV* $master]) && ![string match clock_delay_branch_* [$inst getName]]} {
                    set output [$inst findITerm Y]
                    if {[$output getNet] ne "NULL"} { lappend next [$output getNet] }
                } else { lappend loads $iterm }
            }
        }
        set front $next
    }
    return $loads
}
set rows {}
foreach iterm [tree_loads [$block findNet clock_hub_root_net]] {
    set cells {}
    set start [arrival [ipin $iterm]]
    while {[string match clock_delay_branch_* [[$iterm getInst] getName]]} {
        lappend cells [$iterm getInst]
        set next {}
        foreach load [[[[$iterm getInst] findITerm Y] getNet] getITerms] { if {[$load isInputSignal]} { set next $load } }
        set iterm $next
    }
    set inst [$iterm getInst]
    lassign [$inst getLocation] lx ly
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set sinks [tree_loads [[$inst findITerm GCLK] getNet]]
    } else { set sinks [list $iterm] }
    if {[llength $sinks] == 0} continue
    set arr [lmap s $sinks { arrival [ipin $s] }]
    set latest [tcl::mathfunc::max {*}$arr]
    set mean [expr {[tcl::mathop::+ {*}$arr]/[llength $arr]}]
    set desc {}
    set prev $start
    foreach c $cells {
        lassign [$c getLocation] cx cy
        set d [expr {(abs($cx-$lx)+abs($cy-$ly))/1000.0}]
        set y [arrival [get_pins [$c getName]/Y]]
        lappend desc [format "%.0fum/%.0fps" $d [expr {$y-$prev}]]
        set prev $y
    }
    lappend rows [list $latest $mean $start [llength $sinks] [$inst getName] [llength $cells] $desc]
}
set rows [lsort -real -decreasing -index 0 $rows]
puts "branches: [llength $rows]"
foreach r [lrange $rows 0 [expr {$::env(BRANCH_ROWS) - 1}]] {
    lassign $r latest mean start n name nc desc
    puts [format "BR %6.1f mean %6.1f start %6.1f sinks %4d chain %d %s %s" $latest $mean $start $n $nc $name $desc]
}
