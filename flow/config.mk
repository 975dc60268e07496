# DESIGN
DESIGN := padstow_ifr
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
# Views come from the flow's platform, as sign-off reads them, and from the kit where the platform has none.
platform_or_kit = $(firstword $(wildcard $(PLATFORM)/$(1)/$(2) $(KIT)/$(3)/$(1)/$(2)))
SLOW_LIB := $(call platform_or_kit,lib,sg13g2_stdcell_slow_1p08V_125C.lib,sg13g2_stdcell)
FAST_LIB := $(call platform_or_kit,lib,sg13g2_stdcell_fast_1p32V_m40C.lib,sg13g2_stdcell)
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
MACRO_SLOW_LIBS := $(foreach macro,$(MACROS),$(call platform_or_kit,lib,$(macro)_slow_1p08V_125C.lib,sg13g2_sram))
MACRO_FAST_LIBS := $(foreach macro,$(MACROS),$(call platform_or_kit,lib,$(macro)_fast_1p32V_m55C.lib,sg13g2_sram))
TECH_LEF := $(call platform_or_kit,lef,sg13g2_tech.lef,sg13g2_stdcell)
CELL_LEF := $(call platform_or_kit,lef,sg13g2_stdcell.lef,sg13g2_stdcell)
MACRO_LEFS := $(foreach macro,$(MACROS),$(call platform_or_kit,lef,$(macro).lef,sg13g2_sram))
LAYER_RC := $(PLATFORM)/setRC.tcl
SDC := flow/constraints/$(DESIGN).sdc

# SYNTHESIS
# Scan twins and flops without one stay out until scan replacement; the clock gate comes only from its wrapper.
DONT_USE := sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold

# FLOORPLAN
CORE_UTILIZATION := 53
ASPECT_RATIO := 1.4
CORE_MARGIN := 12.0
MACRO_HALO := 12.0
MACRO_WEST_HALO := 24.0
MACRO_BACK_GAP := 7.56
CHANNEL_DENSITY := 0.60
HOLD_CELL := sg13g2_dlygate4sd3_1
PIN_ORDER := flow/pins/$(DESIGN).pins
CORRIDOR_PITCH := 2.88
CORRIDOR_EAST_FRACTION := 0.30
PASS_BAND_HEIGHT := 45.0
SCAN_FLOPS := sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 sg13g2_dfrbp_1:sg13g2_sdfrbp_1
MACRO_SCRIPT := flow/scripts/macros.tcl
REGION_SCRIPTS := flow/scripts/regions.tcl
FIXED_OUTLINE :=
CHANNEL_A_HEIGHT :=
CHANNEL_B_HEIGHT :=

# GRID
RAIL_WIDTH := 0.44
STRAP_TM1_WIDTH := 4.0
STRAP_TM1_PITCH := 75.6
MACRO_STRAP_WIDTH := 2.2
MACRO_STRAP_PITCH := 20.16

# PLACEMENT
PLACE_DENSITY := 0.62
PLACE_DONT_USE := sg13g2_dfrbp* sg13g2_dlhq* sg13g2_dlhr* sg13g2_dllr* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
SCAN_CHAINS := 8
RING_CHAIN := 7
SCAN_BUFFER := sg13g2_buf_2
PLACE_DONT_TOUCH :=

# ROUTING
MIN_ROUTING_LAYER := Metal2
MAX_ROUTING_LAYER := Metal5

# LAYOUT CHECK
TABLE_RAMS := 2
REGISTER_REGIONS :=
START_UTILIZATION_MAX :=

export MACRO_SCRIPT REGION_SCRIPTS PLACE_DONT_TOUCH TABLE_RAMS REGISTER_REGIONS FIXED_OUTLINE CHANNEL_A_HEIGHT CHANNEL_B_HEIGHT \
	START_UTILIZATION_MAX
