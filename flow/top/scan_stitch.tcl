# Top scan stitch

set design_input $::env(TOP_BUILD)/3_1_global_place.odb
source [file join [file dirname [info script]] open.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Collect the hub's scan flops with their places
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
}
set count [llength $flops]
if {$count < $hub_chains} {
    error "scan stitch: only $count scan flops"
}

# Cut the hub column into one strip per chain, chain 0 on the west
# Each chain runs north along the west half of its strip and back south along the east half,
# so that both of its ends lie near the scan pins on the south edge.
set flops [lsort -integer -index 0 $flops]
set strip [expr {int(4 * 0.27 * $dbu)}]
proc walk {flops strip north} {
    set bands [dict create]
    foreach flop $flops {
        dict lappend bands [expr {[lindex $flop 1] / $strip}] $flop
    }
    set keys [lsort -integer [dict keys $bands]]
    if {!$north} {
        set keys [lreverse $keys]
    }
    set order {}
    set east 1
    foreach key $keys {
        set row [lsort -integer -index 0 [dict get $bands $key]]
        lappend order {*}[expr {$east ? $row : [lreverse $row]}]
        set east [expr {!$east}]
    }
    return $order
}
set report [open $build_dir/scan_chains.txt w]
set inverter [$db findMaster $scan_inverter]
for {set chain 0} {$chain < $hub_chains} {incr chain} {
    set first [expr {$chain * $count / $hub_chains}]
    set last [expr {($chain + 1) * $count / $hub_chains - 1}]
    set column [lrange $flops $first $last]
    set half [expr {[llength $column] / 2}]
    set walked [concat [walk [lrange $column 0 [expr {$half - 1}]] $strip 1] [walk [lrange $column $half end] $strip 0]]

    # Keep the flops of one clock gate together, each gate at the mean walk position of its flops
    # A link between two gates' branches sees their skew and the derate of both branches, as in the lane.
    set position 0
    set gates [dict create]
    foreach flop $walked {
        set clock_net [[[lindex $flop 2] findITerm CLK] getNet]
        dict lappend gates [$clock_net getName] [list $position $flop]
        incr position
    }
    set ranked {}
    dict for {clock_net members} $gates {
        set sum 0
        foreach member $members {
            incr sum [lindex $member 0]
        }
        lappend ranked [list [expr {double($sum) / [llength $members]}] $members]
    }
    set order {}
    foreach gate [lsort -real -index 0 $ranked] {
        foreach member [lindex $gate 1] {
            lappend order [lindex $member 1]
        }
    }
    puts "scan stitch: chain $chain crosses [expr {[dict size $gates] - 1}] gate boundaries"

    # Join scan_in, each SI to the previous QN, and scan_out
    # SDFH has only QN, so every flop inverts, and an odd chain ends in an inverter to keep the data's polarity.
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $order {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
            [$inst findITerm QN] connect $previous
        }
        puts $report "$chain [$inst getName]"
    }

    # Take scan_out off the synthesized constant and remove its buffer
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    $port disconnect
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$old_net getITerms] 0] getInst]
        odb::dbNet_destroy $old_net
    }
    if {[llength $order] % 2} {
        set gate [odb::dbInst_create $block $inverter "scan_out_inverter_$chain"]
        $gate setLocation {*}[[lindex $order end 2] getLocation]
        $gate setPlacementStatus PLACED
        [$block findGroup hub] addInst $gate
        set out_net [odb::dbNet_create $block "scan_out_$chain"]
        [$gate findITerm A] connect $previous
        [$gate findITerm Y] connect $out_net
        $port connect $out_net
    } else {
        set last [lindex $order end 2]
        set gate [odb::dbInst_create $block [$db findMaster $scan_buffer] "scan_out_buffer_$chain"]
        $gate setLocation {*}[$last getLocation]
        $gate setPlacementStatus PLACED
        [$block findGroup hub] addInst $gate
        set out_net [odb::dbNet_create $block "scan_out_$chain"]
        [$gate findITerm A] connect $previous
        [$gate findITerm Y] connect $out_net
        $port connect $out_net
    }
    puts "scan stitch: chain $chain has [llength $order] flops"
}
close $report

global_connect
write_db $build_dir/3_2_scan_stitch.odb
write_def $build_dir/3_2_scan_stitch.def
