# Spare picture: the level with its spare groups marked, and the spares that a fix uses

set kit $::env(FLOW_HOME)/platforms/asap7
set out $::env(PICTURE_OUT)

# Read the kit's LEF, the SRAM or the lane abstract, and the DEF
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Mark every spare, and the used ones and their nets in a second colour
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
select -type Inst -name spare_g* -highlight 0
set block [ord::get_db_block]
if {[info exists ::env(PICTURE_USED)]} {
    foreach name $::env(PICTURE_USED) {
        gui::highlight_inst $name 1
    }
    foreach net [$block getNets] {
        if {[string match fix13_* [$net getName]]} {
            gui::highlight_net [$net getName] 1
        }
    }
}

# Draw the hub column at the top, the whole block for the lane
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set hub [$block findGroup hub]
if {$hub ne "NULL"} {
    set box [lindex [[$hub getRegion] getBoundaries] 0]
    set area [list 0 0 [expr {double([$box xMax]) / $dbu + 1.08}] [expr {double([$die yMax]) / $dbu}]]
    save_image -area $area -resolution 0.1 $out
} else {
    save_image -area [ord::get_die_area] -resolution 0.1 $out
}
