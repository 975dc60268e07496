# The clock stands on the data input, which reaches no clock pin of the four flops.
create_clock -name clk -period 7.27 [get_ports din]
set_propagated_clock [all_clocks]
set_output_delay -clock clk 2.9 [get_ports dout]
set_load 0.010 [all_outputs]
