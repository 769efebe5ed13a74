# Spare cell groups

source [file join [file dirname [info script]] settings.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the level's registers, each as control or datapath by its RTL vector's width
# A register is control when its vector holds at most spare_control_width bits.
set widths [dict create]
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]] || [$master getType] ne "CORE"} {
        continue
    }
    set vector [regsub {\\?\[[0-9]+\\?\]$} [regsub {\$_[A-Z_]+$} [$inst getName] ""] ""]
    dict incr widths $vector
    lappend registers [list $inst $vector]
}
puts "spare: [llength $registers] registers in [dict size $widths] vectors"

# Divide the registers' extent into equal tiles of at most spare_tile_um a side
set x_min 1e30
set y_min 1e30
set x_max -1e30
set y_max -1e30
foreach entry $registers {
    lassign [[lindex $entry 0] getLocation] x y
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set x_max [expr {max($x_max, $x)}]
    set y_max [expr {max($y_max, $y)}]
}
set columns [expr {max(1, int(ceil(($x_max - $x_min) / ($spare_tile_um * $dbu))))}]
set rows [expr {max(1, int(ceil(($y_max - $y_min) / ($spare_tile_um * $dbu))))}]
set tile_w [expr {($x_max - $x_min) / double($columns) + 1}]
set tile_h [expr {($y_max - $y_min) / double($rows) + 1}]
puts [format "spare: registers span %.1f x %.1f um, %d x %d tiles" \
    [expr {($x_max - $x_min) / double($dbu)}] [expr {($y_max - $y_min) / double($dbu)}] $columns $rows]

# Sum each tile's control and datapath registers
set tiles [dict create]
foreach entry $registers {
    lassign $entry inst vector
    lassign [$inst getLocation] x y
    set key [list [expr {int(($x - $x_min) / $tile_w)}] [expr {int(($y - $y_min) / $tile_h)}]]
    set kind [expr {[dict get $widths $vector] <= $spare_control_width ? "control" : "data"}]
    dict lappend tiles $key $kind [list $x $y]
}

# Anchor a group at the mean of a tile's control registers, or of all its registers with too few of them
proc mean_point {points} {
    set xs 0.0
    set ys 0.0
    foreach point $points {
        set xs [expr {$xs + [lindex $point 0]}]
        set ys [expr {$ys + [lindex $point 1]}]
    }
    return [list [expr {round($xs / [llength $points])}] [expr {round($ys / [llength $points])}]]
}
set anchors {}
foreach key [lsort -dictionary [dict keys $tiles]] {
    set control {}
    set everything {}
    foreach {kind point} [dict get $tiles $key] {
        lappend everything $point
        if {$kind eq "control"} {
            lappend control $point
        }
    }
    if {[llength $control] >= $spare_control_min} {
        lappend anchors [list $key [mean_point $control] control [llength $control] [llength $everything]]
    } else {
        lappend anchors [list $key [mean_point $everything] data [llength $control] [llength $everything]]
    }
}
puts "spare: [llength $anchors] groups"

# Create each group's cells at its anchor, every input on a tie-low cell, the flops' clock pins too
proc spare_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}
# Give a spare the group of an inclusive region around its anchor, since the legalizer keeps other cells out of it
proc region_group {x y} {
    foreach group [[ord::get_db_block] getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL" || [$region getRegionType] ne "INCLUSIVE"} {
            continue
        }
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                return $group
            }
        }
    }
    return ""
}

set spares {}
set tie_nets {}
set group_index 0
foreach anchor $anchors {
    lassign $anchor key point kind control_count register_count
    lassign $point x y
    set prefix [format "%s%02d" $spare_prefix $group_index]
    set group_cells {}
    set inputs {}
    foreach {base count} $spare_group {
        for {set index 0} {$index < $count} {incr index} {
            set master [$db findMaster ${base}_ASAP7_75t_$spare_vt]
            if {$master eq "NULL"} {
                error "spare: no master ${base}_ASAP7_75t_$spare_vt"
            }
            set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $base]_$index]
            lappend group_cells $inst
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                    lappend inputs [$inst findITerm [$mterm getName]]
                }
            }
        }
    }
    set ties [expr {int(ceil([llength $inputs] / double($spare_tie_fanout)))}]
    for {set tie 0} {$tie < $ties} {incr tie} {
        set inst [odb::dbInst_create $block [$db findMaster $spare_tie_low] ${prefix}_tielo_$tie]
        set net [spare_net ${prefix}_lo_$tie]
        [$inst findITerm L] connect $net
        lappend group_cells $inst
        lappend tie_nets $net
        foreach iterm [lrange $inputs [expr {$tie * $spare_tie_fanout}] [expr {($tie + 1) * $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
    }
    lappend group_cells [odb::dbInst_create $block [$db findMaster $spare_tie_high] ${prefix}_tiehi_0]
    set region_group [region_group $x $y]
    foreach inst $group_cells {
        if {$region_group ne ""} {
            $region_group addInst $inst
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        lappend spares [list $inst $group_index $x $y]
    }
    puts [format "spare: group %s at (%.2f, %.2f) um, tile %s, %s anchor, %d control of %d registers, %d cells" \
        $prefix [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $key $kind $control_count $register_count \
        [llength $group_cells]]
    incr group_index
}
global_connect

# Legalize the groups beside the placed cells
detailed_placement

# Report how far each spare went from its anchor
set worst_move 0.0
foreach entry $spares {
    lassign $entry inst group x y
    lassign [$inst getLocation] px py
    set worst_move [expr {max($worst_move, (abs($px - $x) + abs($py - $y)) / double($dbu))}]
}
puts [format "spare: %d cells placed, at most %.2f um from their anchor" [llength $spares] $worst_move]

# Measure the farthest register from its nearest group
set farthest 0.0
set farthest_name ""
foreach entry $registers {
    set inst [lindex $entry 0]
    lassign [$inst getLocation] x y
    set nearest 1e30
    foreach anchor $anchors {
        lassign [lindex $anchor 1] ax ay
        set nearest [expr {min($nearest, abs($ax - $x) + abs($ay - $y))}]
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_name [$inst getName]
    }
}
puts [format "spare: farthest register %s, %.1f um from its nearest group (Manhattan)" \
    $farthest_name [expr {$farthest / double($dbu)}]]

# List the groups for the record
file mkdir $build_dir/reports
set listing [open $build_dir/reports/spare_groups.txt w]
foreach anchor $anchors {
    lassign $anchor key point kind control_count register_count
    puts $listing [format "%s %.2f %.2f %s %d %d" $key [expr {[lindex $point 0] / double($dbu)}] \
        [expr {[lindex $point 1] / double($dbu)}] $kind $control_count $register_count]
}
close $listing

