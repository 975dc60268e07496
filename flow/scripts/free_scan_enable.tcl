# FREE SCAN ENABLE
# The constraints hold the scan enable by case analysis in each mode, which would leave the shift paths without
# hold repair and the enable without a buffer tree. It is freed for repair. Its setup at the core period is left
# out, since it only switches in shift mode at 40 ns.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
