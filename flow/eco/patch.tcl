# Functional ECO on the routed top: patch, placement, scan and clock hookup

set top_corners {slow fast}
set design_input $::env(TOP_INPUT)
source [file join [file dirname [info script]] .. top open.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage $::env(TOP_STAGE)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Find a cell or net by the name the netlist gives it, with the database's escaped brackets as the fallback
proc find_object {kind name} {
    set block [ord::get_db_block]
    set found [$block find$kind $name]
    if {$found eq "NULL"} {
        set found [$block find$kind [string map {[ \\[ ] \\]} $name]]
    }
    if {$found eq "NULL"} {
        error "eco: no $kind $name in the database"
    }
    return $found
}

# Connect a pin, also to a net that an earlier stage marked don't-touch, as the clock tree's nets are
proc connect_pin {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

proc disconnect_pin {iterm} {
    set net [$iterm getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
}

# Read the patch
set peers [dict create]
set removed {}
set cells {}
set rewires {}
proc eco_peers {clock names} { dict set ::peers $clock $names }
proc eco_remove {name} { lappend ::removed $name }
proc eco_cell {name master pins} { lappend ::cells [list $name $master $pins] }
proc eco_rewire {inst pin kind net} { lappend ::rewires [list $inst $pin $kind $net] }
source $::env(ECO_PATCH)
puts "eco: [llength $cells] cells to add, [llength $rewires] pins to move, [llength $removed] cells to remove"

# Take the fill out and hold every placed cell, so that only the new cells move
remove_fillers
set locked [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        dict set locked [$inst getId] 1
    }
}
global_route -start_incremental

# Collect the nets whose wires must go: every net that loses or gains a pin
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getId] $net
    }
}

# Remove the cells that the patch leaves without a load
foreach name $removed {
    set inst [find_object Inst $name]
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
    odb::dbInst_destroy $inst
}

# Create the new nets and cells
set new_nets [dict create]
proc patch_net {kind name} {
    if {$kind eq "old"} {
        return [find_object Net $name]
    }
    if {![dict exists $::new_nets $name]} {
        dict set ::new_nets $name [odb::dbNet_create [ord::get_db_block] $name]
    }
    return [dict get $::new_nets $name]
}
set hub [$block findGroup hub]
# New registers take the routed registers' form of their names, brackets escaped or not
set escaped_names 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first {[} $name] >= 0} {
        set escaped_names [expr {[string first {\[} $name] >= 0}]
        break
    }
}
puts "eco: escaped brackets in names: $escaped_names"
set new_insts {}
set new_registers {}
set clock_pins {}
set scan_pins {}
foreach cell $cells {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    if {$escaped_names} {
        set name [string map {[ \\[ ] \\]} $name]
    }
    set inst [odb::dbInst_create $block $master $name]
    $hub addInst $inst
    lappend new_insts $inst
    if {[$master isSequential] && ![string match ICG* $master_name]} {
        lappend new_registers $inst
    }
    foreach {pin kind net_name} $pins {
        if {$kind eq "clock"} {
            lappend clock_pins [list $inst $pin $net_name]
            continue
        }
        if {$kind eq "scan"} {
            lappend scan_pins [list $inst $pin]
            continue
        }
        set net [patch_net $kind $net_name]
        connect_pin [$inst findITerm $pin] $net
        touch $net
    }
}

# Move the changed pins of routed cells to their new nets
foreach rewire $rewires {
    lassign $rewire inst_name pin kind net_name
    set iterm [[find_object Inst $inst_name] findITerm $pin]
    touch [$iterm getNet]
    disconnect_pin $iterm
    set net [patch_net $kind $net_name]
    connect_pin $iterm $net
    touch $net
}

# Place each new cell at the mean of the pins that it joins, cells of the patch following the routed ones
# A net's routed cells stand for it by their mean, so that a wide net pulls no harder than a narrow one.
proc net_anchor {net skip} {
    set xs 0.0
    set ys 0.0
    set count 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $skip [$inst getId]] || ![$inst isPlaced]} {
            continue
        }
        lassign [$inst getOrigin] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr count
    }
    return [list $count $xs $ys]
}
set new_ids [dict create]
foreach inst $new_insts {
    dict set new_ids [$inst getId] 1
}
set anchors [dict create]
set position [dict create]
set sum_x 0.0
set sum_y 0.0
set anchored 0
foreach inst $new_insts {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        lassign [net_anchor $net $new_ids] count xs ys
        if {$count > 0} {
            lappend points [list [expr {$xs / $count}] [expr {$ys / $count}]]
            set sum_x [expr {$sum_x + $xs / $count}]
            set sum_y [expr {$sum_y + $ys / $count}]
            incr anchored
        }
    }
    dict set anchors [$inst getId] $points
}
if {$anchored == 0} {
    error "eco: no new cell joins a placed one"
}
set centre [list [expr {$sum_x / $anchored}] [expr {$sum_y / $anchored}]]
foreach inst $new_insts {
    dict set position [$inst getId] $centre
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_insts {
        set points [dict get $anchors [$inst getId]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst ne $inst && [dict exists $new_ids [$other_inst getId]]} {
                    lappend points [dict get $position [$other_inst getId]]
                }
            }
        }
        if {[llength $points]} {
            set xs 0.0
            set ys 0.0
            foreach point $points {
                set xs [expr {$xs + [lindex $point 0]}]
                set ys [expr {$ys + [lindex $point 1]}]
            }
            dict set position [$inst getId] [list [expr {$xs / [llength $points]}] [expr {$ys / [llength $points]}]]
        }
    }
}
foreach inst $new_insts {
    lassign [dict get $position [$inst getId]] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# Legalize the new cells beside the routed ones
detailed_placement
check_placement -verbose

# Join each clock pin that the patch leaves open to the clock net of the nearest routed peer
# A peer is a register or a gate on the same clock in the patched netlist. Each net takes at most two new pins.
proc nearest {inst names pin limit} {
    lassign [$inst getOrigin] x y
    set best ""
    set best_distance 0
    foreach name $names {
        set peer [find_object Inst $name]
        set net [[$peer findITerm $pin] getNet]
        if {$limit && [dict exists $::added_load [$net getId]] && [dict get $::added_load [$net getId]] >= $limit} {
            continue
        }
        lassign [$peer getOrigin] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $peer
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no peer for [$inst getName]"
    }
    return [list $best [expr {double($best_distance) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}
set added_load [dict create]
foreach entry $clock_pins {
    lassign $entry inst pin key
    lassign [nearest $inst [dict get $peers $key] CLK 2] peer distance
    set net [[$peer findITerm CLK] getNet]
    connect_pin [$inst findITerm $pin] $net
    dict incr added_load [$net getId]
    touch $net
    puts [format "eco: %s %s on %s, %.1f um from %s" [$inst getName] $pin [$net getName] $distance [$peer getName]]
}

# Take scan enable from the nearest routed cell of the same kind, a gate for a gate and a register for a register
set chains_in [open $::env(ECO_CHAINS_IN)]
set chain_lines [split [string trim [read $chains_in]] "\n"]
close $chains_in
set scan_registers [lmap line $chain_lines {lindex $line 1}]
set routed_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![dict exists $new_ids [$inst getId]]} {
        lappend routed_gates [$inst getName]
    }
}
foreach entry $scan_pins {
    lassign $entry inst pin
    set names [expr {[string match ICG* [[$inst getMaster] getName]] ? $routed_gates : $scan_registers}]
    lassign [nearest $inst $names SE 0] peer distance
    set net [[$peer findITerm SE] getNet]
    connect_pin [$inst findITerm $pin] $net
    touch $net
}

# Splice the new registers into the hub chain whose link passes nearest to them
# The registers go in as a run ordered by place. An even count keeps the chain's polarity at its output.
set run {}
foreach inst $new_registers {
    lassign [$inst getOrigin] x y
    lappend run [list $x $y $inst]
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
        lassign [nearest $inst $scan_registers SE 0] peer distance
        connect_pin [$inst findITerm SE] [[$peer findITerm SE] getNet]
        touch [[$peer findITerm SE] getNet]
    }
}
set run [lsort -integer -index 1 [lsort -integer -index 0 $run]]
if {[llength $run] % 2} {
    error "eco: an odd number of new registers would invert a chain's output"
}
if {[llength $run]} {
    lassign [lindex $run 0] first_x first_y
    lassign [lindex $run end] last_x last_y
    set best_index -1
    set best_cost 0
    for {set index 0} {$index < [llength $chain_lines] - 1} {incr index} {
        lassign [lindex $chain_lines $index] chain name
        lassign [lindex $chain_lines [expr {$index + 1}]] next_chain next_name
        if {$chain != $next_chain} {
            continue
        }
        lassign [[find_object Inst $name] getOrigin] ax ay
        lassign [[find_object Inst $next_name] getOrigin] bx by
        set cost [expr {abs($ax - $first_x) + abs($ay - $first_y) + abs($bx - $last_x) + abs($by - $last_y)}]
        if {$best_index < 0 || $cost < $best_cost} {
            set best_index $index
            set best_cost $cost
        }
    }
    lassign [lindex $chain_lines $best_index] chain before_name
    lassign [lindex $chain_lines [expr {$best_index + 1}]] chain after_name
    set before [find_object Inst $before_name]
    set after [find_object Inst $after_name]
    set previous [[$before findITerm QN] getNet]
    foreach item $run {
        set inst [lindex $item 2]
        connect_pin [$inst findITerm SI] $previous
        touch $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_[$inst getName]"]
            [$inst findITerm QN] connect $previous
        }
    }
    set si [$after findITerm SI]
    touch [$si getNet]
    disconnect_pin $si
    connect_pin $si $previous
    touch $previous
    set chains_out [open $build_dir/scan_chains.txt w]
    foreach line [lrange $chain_lines 0 $best_index] {
        puts $chains_out $line
    }
    foreach item $run {
        puts $chains_out "$chain [[lindex $item 2] getName]"
    }
    foreach line [lrange $chain_lines [expr {$best_index + 1}] end] {
        puts $chains_out $line
    }
    close $chains_out
    puts "eco: [llength $run] registers spliced into chain $chain between $before_name and $after_name"
}
global_connect

# Save the patched placement before routing
foreach inst [$block getInsts] {
    if {[dict exists $locked [$inst getId]]} {
        $inst setPlacementStatus PLACED
    }
}
write_db $build_dir/${stage}_placed.odb

# Route the touched nets again from new guides
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets to route"
global_route -end_incremental
file mkdir $build_dir/reports
set drc_report $build_dir/reports/${stage}_route_drc.rpt
detailed_route -droute_time_limit $route_time_limit -output_drc $drc_report {*}$route_layer_args

# Count the markers and antennas left, and report timing on extracted wires
set markers 0
if {[file exists $drc_report]} {
    set stream [open $drc_report]
    set markers [llength [regexp -all -inline {violation type} [read $stream]]]
    close $stream
}
puts "eco: $markers markers"
set antennas [check_antennas -report_file $build_dir/reports/${stage}_antenna.rpt]
puts "eco: $antennas antenna violations"
write_db $build_dir/$stage.odb
write_def $build_dir/$stage.def
source [file join $hook_dir extract.tcl]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco1_cell_*]] -digits 1 -fields {slew cap}
