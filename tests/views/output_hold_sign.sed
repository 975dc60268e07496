s/^(set_output_delay -clock [a-z_]+ -min) -([0-9.]+)/\1 \2/
