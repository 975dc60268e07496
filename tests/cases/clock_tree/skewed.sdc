create_clock -name clk -period 7.27 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay -clock clk 2.9 [get_ports din]
set_output_delay -clock clk 2.9 [get_ports dout]
set_load 0.010 [all_outputs]

# Far below what any tree of the kit reaches, so the slew check must fail.
set_max_transition 0.02 -clock_path [all_clocks]
