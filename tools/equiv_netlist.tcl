# Netlist from a layout database

read_db $::env(EQUIV_INPUT)

# Write the logic cells alone
# Taps and fill carry no signal pins and have no function in the libraries.
set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
            lappend physical [$cell getName]
        }
    }
}
puts "equiv: leaving out [llength $physical] physical cell types"
write_verilog -remove_cells $physical $::env(EQUIV_OUTPUT)
