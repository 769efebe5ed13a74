# Functional ECO on the routed top: repair of the patched logic

set stage $::env(TOP_STAGE)
set top_corners {slow fast}
set design_input $::env(TOP_INPUT)
source [file join [file dirname [info script]] .. top open.tcl]

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file join $hook_dir extract.tcl]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Name the patch's cells
set patch_cells [dict create]
proc eco_peers {clock names} {}
proc eco_remove {name} {}
proc eco_rewire {inst pin kind net} {}
proc eco_cell {name master pins} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: patch cell $name is not in the database"
    }
    dict set ::patch_cells [$inst getId] $inst
}
source $::env(ECO_PATCH)

# Hold every routed cell and every net that no patch cell touches, so that repair works on the patch alone
file mkdir $build_dir/reports
set drc_report $build_dir/reports/${stage}_route_drc.rpt
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set patch_nets [dict create]
foreach inst [dict values $patch_cells] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set patch_nets [$net getId] 1
        }
    }
}
set held_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $patch_cells [$inst getId]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $patch_nets [$net getId]]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "eco: repair on [dict size $patch_cells] cells and [dict size $patch_nets] nets"
global_route -start_incremental

# Repair slew and capacitance, then setup, then hold in func mode and in shift mode, where the new chain hops are timed
source [file join $hook_dir eco_repair.tcl]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $route_repair_setup_margin
repair_timing -hold -hold_margin $route_repair_hold_margin
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
set sdc_mode shift
read_sdc $sdc_file
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $route_repair_hold_margin
set sdc_mode func
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Legalize what repair added, release the holds and route
foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental
detailed_route -droute_time_limit $route_time_limit -output_drc $drc_report {*}$route_layer_args

# Count the markers and antennas left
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
