# FLOORPLAN
# Release 1.0's die, core and channel A, so that the SRAMs and every pin land where release 1.1 has them. Read by
# the grade's stages and by its layout check, which also holds the starting utilization to at most the figure
# below.
F150_FIXED_OUTLINE := 1790.54 1278.955 19.2 11.34 1752.48 1254.96
F150_CHANNEL_A_HEIGHT := 597.24
F150_START_UTILIZATION_MAX := 56
