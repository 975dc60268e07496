# SUPPLY NETS
# The SRAM array supply VDDARRAY! joins VDD; it reaches only Metal4 over the array.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the block's supply pins; TopMetal2 stays empty for the chip. The rails drop straight to
# TopMetal1: Metal5 runs east-west like the rails, and core straps on it cut the rails' via stacks (PDN-0179), so
# Metal5 carries only the SRAM straps and stays free for signals elsewhere.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $env(STRAP_TM1_WIDTH) -pitch $env(STRAP_TM1_PITCH) \
    -offset [expr {$env(STRAP_TM1_PITCH) / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# Metal5 straps over the full height of every SRAM cross its upright Metal4 supply pins, VDDARRAY! included.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_*} -voltage_domains CORE -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $env(MACRO_STRAP_WIDTH) -pitch $env(MACRO_STRAP_PITCH) \
    -offset [expr {$env(MACRO_STRAP_PITCH) / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
