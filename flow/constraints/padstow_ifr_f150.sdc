# MODE
if {![info exists MODE]} {
    set MODE [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
}
if {$MODE ni {func shift}} {
    error "padstow_ifr_f150.sdc: MODE is $MODE, expected func or shift"
}

# CLOCKS
if {$MODE eq "func"} {
    set core_period 6.66
} else {
    set core_period 40.0
}
set ring_period 40.0

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE CONTROL
if {$MODE eq "func"} {
    # Functional mode: scan muxes select functional data, clock gates and reset synchronizers are in the path.
    set_case_analysis 0 [get_ports scan_mode]
    # Functional mode: the scan enable is held low by the tester interface.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Shift mode: clock gates held open and resets taken from the pins, as the tester drives them.
    set_case_analysis 1 [get_ports scan_mode]
    # Shift mode: every scan flop takes its scan input, so only the shift paths are timed.
    set_case_analysis 1 [get_ports scan_en]
}

# ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Modulator stream
set_input_delay {*}$core_outside -max 2.9 [get_ports {mod_valid mod_data[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {mod_valid mod_data[*]}]
set_output_delay {*}$core_outside -max 2.9 [get_ports mod_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports mod_ready]

# Converter bus
set_output_delay {*}$core_outside -max 3.6 [get_ports {dac_valid dac_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {dac_valid dac_data[*]}]

# Monitor receiver feedback
set_input_delay {*}$core_outside -max 3.3 [get_ports {fb_valid fb_data[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {fb_valid fb_data[*]}]

# Monitor pass-through
set_input_delay {*}$core_outside -max 2.9 [get_ports {adc_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {adc_in[*]}]
set_output_delay {*}$core_outside -max 2.9 [get_ports {adc_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {adc_out[*]}]

# Register ring
set_input_delay {*}$ring_outside -max 16.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 16.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan, at 40% of each chain's clock period
set core_scan_ports [get_ports {scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_ports
set_input_delay {*}$core_outside -min 0.0 $core_scan_ports
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]

# RESETS
set reset_bound [expr {$MODE eq "func" ? 5.0 : 20.0}]
# The resets assert asynchronously and release through a synchronizer in their own domain, so they carry no input
# delay. Bound assertion to the synchronizers, and to every register in shift mode, where the pins reach them directly.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Asynchronous reset inputs: no hold relation to either clock exists, the bound above covers them.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK DOMAIN CROSSINGS
# Ring and core exchange a four-phase handshake through two-flop synchronizers, with address and data held stable
# until acknowledged. Bound every crossing to one core period so that held words settle before the synchronized
# level is used.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold relation between them has no meaning; the bounds above stay.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
