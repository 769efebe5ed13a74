# Flat clock arrival at every register and SRAM clock pin

source [file join [file dirname [info script]] flat_open.tcl]

# Collect flop clock pins and the SRAMs' clock pins, clock gates left out
# Spare flops are left out too: their clock pins are tied low until a fix uses them.
set sinks {}
set spares 0
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match spare_g* [get_property $cell name]]} {
        incr spares
        continue
    }
    if {![string match ICG* [get_property $cell ref_name]]} {
        lappend sinks $pin
    }
}
puts "clock latency: $spares spare flops left out"
foreach sram [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {
    lappend sinks [get_pins -of_objects $sram -filter "lib_pin_name == clk"]
}
set sinks [lsort -unique $sinks]
puts "clock latency: [llength $sinks] clock pins"

# Write the latest and earliest rising arrival of each
set out [open $::env(FLAT_OUT) w]
foreach pin $sinks {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    puts $out "[get_full_name $pin]\t$master\t[get_property $pin arrival_max_rise]\t[get_property $pin arrival_min_rise]"
}
close $out
puts "clock latency: written $::env(FLAT_OUT)"
