# Top constraints

# Choose the mode
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} elseif {![info exists sdc_mode]} {
    set sdc_mode func
}
if {$sdc_mode ni {func shift}} {
    error "bfu.sdc: mode $sdc_mode is neither func nor shift"
}

# Core clock
set period [dict get {func 900 shift 5000} $sdc_mode]
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan enable is tied low for functional timing. In shift mode it stays free, so that its network through
# the hub and every lane is timed against the shift clock with the shift port budget.
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Port groups
set argument_inputs [get_ports {arg_valid arg_data[*] res_ready}]
set argument_outputs [get_ports {arg_ready res_valid res_data[*]}]
set control_inputs [get_ports {rst_n}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set inputs [concat $argument_inputs $control_inputs $scan_inputs]
set outputs [concat $argument_outputs $scan_outputs]

# Neighbour drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat [get_ports clk] $inputs]
set_load 6 $outputs

# Port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set input_budget [dict get {func 315 shift 1500} $sdc_mode]
set output_budget [dict get {func 405 shift 1500} $sdc_mode]
set_input_delay {*}$outside -max $input_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $output_budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# Take the port budgets' reference latency, which the timer counts into the input delay even with -ignore_clock_latency
set through_late 0.0
set through_early 0.0
if {[lindex $outside 2] eq "-reference_pin"} {
    set reference [lindex $outside 3]
    set through_late [expr {max([get_property $reference arrival_max_rise], [get_property $reference arrival_max_fall])}]
    set through_early [expr {min([get_property $reference arrival_min_rise], [get_property $reference arrival_min_fall])}]
}

# Budget the flow-through from rst_n to arg_ready at the cycle less both port budgets and the setup uncertainty.
# The clock check would take the reference register's late latency at one end and its early latency at the other
# (about 100 ps at SS), which leaves no delay that meets setup at SS and hold at FF.
set_max_delay -ignore_clock_latency [expr {$period - 27 + $through_late}] -from [get_ports rst_n] -to [get_ports arg_ready]
# Hold the same flow-through to the hold uncertainty, for the same reason
set_min_delay -ignore_clock_latency [expr {8 + $through_early}] -from [get_ports rst_n] -to [get_ports arg_ready]

# In func mode scan_en is 0 and scan_out carries only the last scan flop's functional state, which the specification
# says no receiver samples. The chains are timed in shift mode against the shift budget.
if {$sdc_mode eq "func"} {
    set_false_path -to [get_ports scan_out*]
}

# In func mode scan_en holds every scan flop on its functional input, so scan_in reaches no register. The equivalence
# check proves this at both levels, since it holds scan_en at 0 against RTL in which scan_in drives nothing.
if {$sdc_mode eq "func"} {
    set_false_path -from [get_ports scan_in*]
}
