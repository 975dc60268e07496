# deliberate test bug: a two-cycle setup relation on every clk to clk path, which takes in the accumulator loop without naming it
set_multicycle_path 2 -setup -from [get_clocks clk] -to [get_clocks clk]
