# FLOORPLAN
# The tap-sum register (E24) and the output register (E25) each get a region of their own, found by these names.
TAP_SUM_REGISTERS := u_predistorter.sample_e24*
OUTPUT_REGISTERS := u_predistorter.dac_valid* u_predistorter.dac_data*
REGISTER_REGION_DENSITY := 0.5

export TAP_SUM_REGISTERS OUTPUT_REGISTERS REGISTER_REGION_DENSITY
