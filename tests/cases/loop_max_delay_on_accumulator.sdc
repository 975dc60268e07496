# deliberate test bug: a relaxed delay bound on the accumulator registers
set_max_delay 9.0 -to [get_pins u_timing_acc.acc*/D]
