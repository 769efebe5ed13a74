# Lane constraints

# Pick the mode from MODE, else from the sign-off run: func (default) or shift
if {[info exists MODE]} {
    set sdc_mode $MODE
} elseif {[info exists ::env(MODE)]} {
    set sdc_mode $::env(MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} else {
    set sdc_mode func
}
if {$sdc_mode ni {func shift}} {
    error "bfu_lane.sdc: unknown mode $sdc_mode"
}

# Clock
set period [dict get {func 900 shift 5000} $sdc_mode]
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so it takes a wider derate at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Scan enable is held low in the functional mode. In shift mode it stays free, so that its network is
# timed against the shift clock: its fall before a capture edge and its rise before the next shift edge.
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Group the ports
set own_inputs [get_ports {rst_n hold arg_valid arg_data[*]}]
set own_outputs [get_ports {res_valid res_data[*]}]
set west_inputs [get_ports {ftw_rst_n[*] ftw_hold[*] ftw_arg_valid[*] ftw_arg_data[*]}]
set east_outputs [get_ports {fte_rst_n[*] fte_hold[*] fte_arg_valid[*] fte_arg_data[*]}]
set east_inputs [get_ports {fte_res_valid[*] fte_res_data[*]}]
set west_outputs [get_ports {ftw_res_valid[*] ftw_res_data[*]}]
set data_inputs [concat $own_inputs $west_inputs $east_inputs [get_ports {scan_en scan_in[*]}]]
set data_outputs [concat $own_outputs $east_outputs $west_outputs [get_ports {scan_out[*]}]]

# Drive and load the ports as the neighbours do
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat [get_ports clk] $data_inputs]
set_load 6 $data_outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# The earliest link input is a station's clock-to-output at FF (about 30) and its wire (30), so the
# minimum input delay is 60; at 0 the hold repair padded every link input and took setup slack.

# Budget the argument link: hub station 90, hub and channel wire 100, 180 per lane crossed
# Own inputs come through three lanes at worst, feedthrough inputs through two.
# A feedthrough arc gets 220 here for 180 at the top, because its ends count from one register's
# clock arrival, late at the input and early at the output, which costs about 40 that the flat
# link does not see.
set_input_delay {*}$outside -max 730 $own_inputs
set_input_delay {*}$outside -min 60 $own_inputs
set_input_delay {*}$outside -max 550 $west_inputs
set_input_delay {*}$outside -min 60 $west_inputs
set_output_delay {*}$outside -max 103 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# Budget the result link: result register 90 and 40 to the edge, 180 per lane crossed, channel and hub wire 100
# The own outputs also carry the capture station's setup (30), which the argument side counts inside the lane.
set_output_delay {*}$outside -max 670 $own_outputs
set_output_delay {*}$outside -min 0 $own_outputs
set_input_delay {*}$outside -max 490 $east_inputs
set_input_delay {*}$outside -min 60 $east_inputs
set_output_delay {*}$outside -max 163 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# Budget scan: the top's port delay plus 150 of channel wire
set scan_budget [dict get {func {465 555} shift {1650 1650}} $sdc_mode]
set_input_delay {*}$outside -max [lindex $scan_budget 0] [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max [lindex $scan_budget 1] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
