# Padstow-IFR 150 MHz speed grade sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 66000                          # twice the planned 33,000

[limits]
ir_drop_pct = 3                        # static drop per rail

[routing]
top_layer = "Metal5"                   # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"         # TopMetal2 belongs to the chip

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.66                       # 150 MHz speed grade at the slow corner
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0                       # 25 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 40.0                       # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.2]           # any other clock

# PORTS
[[timing.port]]
name = ["mod_*"]
modes = ["func", "shift"]
input_ns = [0.0, 2.9]                  # modulator stream
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["dac_*"]
modes = ["func", "shift"]
output_ns = [0.0, 3.6]                 # converter bus

[[timing.port]]
name = ["fb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.3]                  # monitor receiver feedback

[[timing.port]]
name = ["adc_in*"]
modes = ["func", "shift"]
input_ns = [0.0, 2.9]                  # pass-through, south side

[[timing.port]]
name = ["adc_out*"]
modes = ["func", "shift"]
output_ns = [0.0, 2.9]                 # pass-through, north side

[[timing.port]]
name = ["ring_in*"]
modes = ["func", "shift"]
input_ns = [0.0, 16.0]                 # register ring

[[timing.port]]
name = ["ring_out*"]
modes = ["func", "shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]                # tester, 40% of the period
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# GOALS
[[goal]]
figure = "bench_samples_per_kilocycle"   # one output sample every clock
min = 1000

[[goal]]
figure = "bench_max_segment_swaps"       # bit-exact across at least 20 segment swaps
min = 20

[[goal]]
figure = "bench_max_table_swaps"         # bit-exact across at least 20 table swaps
min = 20

[[goal]]
figure = "die_area_um2"                  # release 1.0's outline, so that the grade drops into the chip in its place
max = 2291000
