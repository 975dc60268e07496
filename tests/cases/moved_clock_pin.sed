/^    - clk + NET clk /,/FIXED/s/+ FIXED ( 360 \([0-9]*\) ) N ;/+ FIXED ( 360 40000 ) N ;/
