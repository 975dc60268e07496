# FLOORPLAN
# The tap-sum register (E24) and the output register (E25) each get a region of their own, found by these names.
TAP_SUM_REGISTERS := u_predistorter.sample_e24*
OUTPUT_REGISTERS := u_predistorter.dac_valid* u_predistorter.dac_data*
REGISTER_REGION_DENSITY := 0.5
MACRO_SCRIPT := flow/scripts/macros_taps2.tcl
REGION_SCRIPTS := flow/scripts/regions.tcl flow/scripts/regions_taps2.tcl

# PLACEMENT
# Timing repair removed the buffer behind scan_in[6] on the first layout, which left the port meeting its first
# flop directly. The buffers that stitching puts at the scan ports are kept.
PLACE_DONT_TOUCH := scan_in_buffer_* scan_out_buffer_*

export TAP_SUM_REGISTERS OUTPUT_REGISTERS REGISTER_REGION_DENSITY
