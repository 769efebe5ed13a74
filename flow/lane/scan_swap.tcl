# Lane scan flop swap

set design_input $::env(LANE_INPUT)
source [file join [file dirname [info script]] open.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace every flop by its scan twin under the same name and join its enable
# The twin has D, CLK and QN like the flop, so the function stays; SI waits for the stitch.
set swapped 0
foreach inst [lrange [$block getInsts] 0 end] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9])(_ASAP7_75t_\w+)$} $name -> base suffix]} {
        continue
    }
    set twin [$db findMaster "[dict get $scan_flop_map $base]$suffix"]
    if {$twin eq "NULL"} {
        error "scan swap: no scan twin for $name"
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops"

# Stop on a flop that synthesis left without a twin
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        error "scan swap: [$inst getName] is a [$master getName] and gets no scan"
    }
}

write_db $build_dir/2_3_scan_swap.odb
write_def $build_dir/2_3_scan_swap.def
