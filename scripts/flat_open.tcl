# Open both levels flat with parasitics

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(FLAT_CORNER)
set_thread_count $::env(FLAT_THREADS)

# Read the kit's views and the SRAM's
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL SRAM} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach flavor {RVT LVT SLVT SRAM} {
        set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*.lib*]]
        if {$found eq ""} {
            error "flat open: no $group $flavor library at $corner"
        }
        read_liberty [lindex $found 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# Link the top over the lane's netlist
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_LANE_NETLIST)
link_design -hier bfu

# Read the parasitics of the top, then of each lane under its instance
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $::env(FLAT_LANES) {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
}

# Constrain the top in the session's mode, with port budgets counted from the built tree
set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
