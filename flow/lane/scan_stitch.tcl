# Lane scan stitch

set design_input $::env(LANE_INPUT)
source [file join [file dirname [info script]] open.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
}
set count [llength $flops]
if {$count < $scan_chains} {
    error "scan stitch: only $count scan flops"
}

# Cut the lane into one column of equal flop count per chain, west to east
set flops [lsort -integer -index 0 $flops]
set columns {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    lappend columns [lrange $flops $first $last]
}

# Order a column as a U from the south edge: north along its west half, back south along its east half
# Each half is walked in strips of a few rows, alternately west and east, to keep links short.
set strip [expr {int(4 * 0.27 * $dbu)}]
proc walk {flops strip north} {
    set order {}
    set rows [dict create]
    foreach flop $flops {
        dict lappend rows [expr {[lindex $flop 1] / $strip}] $flop
    }
    set keys [lsort -integer [dict keys $rows]]
    if {!$north} {
        set keys [lreverse $keys]
    }
    set east 1
    foreach key $keys {
        set row [lsort -integer -index 0 [dict get $rows $key]]
        lappend order {*}[expr {$east ? $row : [lreverse $row]}]
        set east [expr {!$east}]
    }
    return $order
}

# Join each chain: scan_in, flop SI from the previous QN, scan_out
# SDFH has only QN, so every flop inverts; an odd chain ends in an inverter so that a flush comes out as it went in.
# An even chain ends in a buffer, since sign-off wants a buffer at every output port (scan_out[1] in run 20).
set report [open $build_dir/scan_chains.txt w]
set inverter [$db findMaster $scan_inverter]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set column [lsort -integer -index 0 [lindex $columns $chain]]
    set half [expr {[llength $column] / 2}]
    set walked [concat [walk [lrange $column 0 [expr {$half - 1}]] $strip 1] [walk [lrange $column $half end] $strip 0]]

    # Keep the flops of one clock gate together, each gate at the mean walk position of its flops
    # A link between two gates' branches sees their skew and the derate of both branches, and such links
    # took most of the hold buffers (run 74). Within one gate the common clock path reaches the gate.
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

    # Take scan_out off its tie and drive it from the chain's end
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    if {$tied ne "NULL" && [llength [$tied getITerms]] + [llength [$tied getBTerms]] <= 1} {
        foreach iterm [lrange [$tied getITerms] 0 end] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
    }
    if {[llength $order] % 2} {
        set last [lindex $order end 2]
        set gate [odb::dbInst_create $block $inverter "scan_out_inverter_$chain"]
        $gate setLocation {*}[$last getLocation]
        $gate setPlacementStatus PLACED
        set out_net [odb::dbNet_create $block "scan_out_$chain"]
        [$gate findITerm A] connect $previous
        [$gate findITerm Y] connect $out_net
        $port connect $out_net
    } else {
        set last [lindex $order end 2]
        set gate [odb::dbInst_create $block [$db findMaster $scan_buffer] "scan_out_buffer_$chain"]
        $gate setLocation {*}[$last getLocation]
        $gate setPlacementStatus PLACED
        set out_net [odb::dbNet_create $block "scan_out_$chain"]
        [$gate findITerm A] connect $previous
        [$gate findITerm Y] connect $out_net
        $port connect $out_net
    }
    puts "scan stitch: chain $chain has [llength $order] flops"
}
close $report

write_db $build_dir/3_2_scan_stitch.odb
write_def $build_dir/3_2_scan_stitch.def
