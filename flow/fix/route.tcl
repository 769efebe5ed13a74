# Metal-only fix on the routed top: spares rewired, touched nets routed again

set top_corners {slow fast}
set design_input $::env(TOP_INPUT)
source [file join [file dirname [info script]] .. top open.tcl]

set block [ord::get_db_block]
set stage $::env(TOP_STAGE)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

proc find_object {kind name} {
    set block [ord::get_db_block]
    set found [$block find$kind $name]
    if {$found eq "NULL"} {
        set found [$block find$kind [string map {[ \\[ ] \\]} $name]]
    }
    if {$found eq "NULL"} {
        error "fix: no $kind $name in the database"
    }
    return $found
}

# Read the fix
set gates {}
set moves {}
proc fix_gate {spare pins output_pin output_net} { lappend ::gates [list $spare $pins $output_pin $output_net] }
proc fix_move {inst pin net} { lappend ::moves [list $inst $pin $net] }
source $::env(FIX_PATCH)
puts "fix: [llength $gates] spares to use, [llength $moves] pins to move"

# Record every cell's master and place, which the fix must leave as they are
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getId] $net
    }
}
proc fix_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
    }
    return $net
}

# Move a pin to another net, also where an earlier stage held the net
proc move_pin {iterm net} {
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
        touch $old_net
        set held [$old_net isDoNotTouch]
        $old_net setDoNotTouch 0
        $iterm disconnect
        $old_net setDoNotTouch $held
    }
    $iterm connect $net
    touch $net
}

# Take each spare off its tie cells and give it the fix's nets
foreach gate $gates {
    lassign $gate spare pins output_pin output_net
    set inst [find_object Inst $spare]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach {pin net_name} $pins {
        move_pin [$inst findITerm $pin] [find_object Net $net_name]
    }
    move_pin [$inst findITerm $output_pin] [fix_net $output_net]
    $inst setDoNotTouch $held
}

# Move the loads to the fix's nets
foreach move $moves {
    lassign $move inst_name pin net_name
    move_pin [[find_object Inst $inst_name] findITerm $pin] [fix_net $net_name]
}

# Leave a tie cell whose last load went with its output open, as the unused tie-high cells are
set opened 0
foreach net [dict values $touched] {
    if {[string match spare_g*_lo_* [$net getName]] && [llength [$net getITerms]] == 1} {
        dict unset touched [$net getId]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        odb::dbNet_destroy $net
        incr opened
    }
}
puts "fix: $opened tie nets left without a load and removed"

# Check that no cell was added, removed, resized or moved
set changes 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] ||
        [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr changes
    }
}
if {$changes || [llength [$block getInsts]] != [dict size $before]} {
    error "fix: $changes cells changed, [llength [$block getInsts]] cells against [dict size $before]"
}
puts "fix: every cell kept its master and place"

# Route the touched nets again from new guides
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "fix: [dict size $touched] nets to route"
global_route -end_incremental
file mkdir $build_dir/reports
set drc_report $build_dir/reports/${stage}_route_drc.rpt
detailed_route -droute_time_limit $route_time_limit -output_drc $drc_report {*}$route_layer_args

# Count the markers and antennas left
set markers 0
if {[file exists $drc_report]} {
    set stream [open $drc_report]
    set markers [llength [regexp -all -inline {violation type} [read $stream]]]
    close $stream
}
puts "fix: $markers markers"
set antennas [check_antennas -report_file $build_dir/reports/${stage}_antenna.rpt]
puts "fix: $antennas antenna violations"
write_db $build_dir/$stage.odb
file mkdir $build_dir/final
write_db $build_dir/final/bfu.odb
write_def $build_dir/final/bfu.def
write_verilog $build_dir/final/bfu.v

# Report timing on extracted wires, through the fix's nets first
source [file join $hook_dir extract.tcl]
set summary [open $build_dir/reports/${stage}_summary.rpt w]
foreach corner $top_corners {
    set scene [sta::find_scene $corner]
    foreach {side check} {max setup min hold} {
        set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        set line [format "%s %s %s: worst %.1f ps, total %.1f ps" $stage $corner $check $worst $total]
        puts $line
        puts $summary $line
    }
}
close $summary
set fix_pins [get_pins -of_objects [get_cells [lmap gate $gates {lindex $gate 0}]]]
report_checks -path_delay max -through $fix_pins -group_path_count 5 -fields {slew cap} -digits 1 \
    > $build_dir/reports/${stage}_fix_setup.rpt
report_checks -path_delay min -through $fix_pins -group_path_count 5 -digits 1 > $build_dir/reports/${stage}_fix_hold.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap} -digits 1 > $build_dir/reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build_dir/reports/${stage}_hold.rpt
