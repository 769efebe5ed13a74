# Top scan flop swap

set design_input $::env(TOP_BUILD)/2_2_power_grid.odb
source [file join [file dirname [info script]] open.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each hub flop for its scan twin, keeping name, group and nets
# D, CLK and QN match between the two, and SI is joined by the stitch.
set swapped 0
foreach inst [lrange [$block getInsts] 0 end] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9])(_ASAP7_75t_\w+)$} $name -> base suffix]} {
        continue
    }
    set twin [$db findMaster "[dict get $scan_flop_map $base]$suffix"]
    if {$twin eq "NULL"} {
        error "scan swap: $name has no scan twin"
    }
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    $group addInst $flop
    incr swapped
}
puts "scan swap: $swapped hub flops"

# Stop on any other register, which would leave a hole in the chains
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        error "scan swap: [$inst getName] is a [$master getName] with no scan twin"
    }
}

global_connect
write_db $build_dir/2_3_scan_swap.odb
write_def $build_dir/2_3_scan_swap.def
