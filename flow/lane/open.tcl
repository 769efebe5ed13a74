# Lane session start

source [file join [file dirname [info script]] settings.tcl]

# Read the kit
foreach lef $lef_files {
    read_lef $lef
}
foreach lib $liberty_files {
    read_liberty $lib
}

# Load the design
if {[file extension $design_input] eq ".odb"} {
    read_db $design_input
} else {
    read_verilog $design_input
    link_design bfu_lane
}

# Read constraints and wire values
set MODE func
read_sdc $sdc_file
source $kit/setRC.tcl
set_dont_use $dont_use_cells

# Keep the feedthrough buffers and their wires as they are
# The contract asks for exactly one strong buffer per wire and lane, so repairs may neither remove nor add any.
set feed_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $feed_master && [string match $feed_scope [$inst getName]]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
        incr feed_count
    }
}
puts "open: $feed_count feedthrough buffers kept"
