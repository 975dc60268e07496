# DOCUMENT TABLES
# The integration notes include tables of each level, generated from the pin order, the constraints, the level's
# final DEF, one sign-off run of that layout and the own checks that ran on it. The sign-off run and the run of the
# own checks are named by DOC_RUN_NAME_<level> and DOC_CHECKS_NAME_<level>, for example
# `make doc-tables-padstow_ifr_taps2 DOC_RUN_NAME_padstow_ifr_taps2=NAME DOC_CHECKS_NAME_padstow_ifr_taps2=NAME`.
# The generators refuse a final DEF that the sign-off run did not read as its layout.
DOC_TABLES := doc/integration
DOC_LEVELS := padstow_ifr padstow_ifr_eco1 padstow_ifr_taps2 padstow_ifr_f150 padstow_ifr_eco2 padstow_ifr_f150_eco2 \
	padstow_ifr_taps2_eco2 padstow_ifr_respin
DOC_CASES ?= $(BUILD)/cases/doc_tables
DOC_PIN_ORDER := flow/pins/padstow_ifr.pins
DOC_SDC := flow/constraints/padstow_ifr.sdc

# INPUTS BY LEVEL
# By default the folders that `make signoff` writes, with the clock arrival logs where `make clock-arrival` puts
# them. An ECO stitches its new flops in its apply step and has no placement log.
DOC_DEF_padstow_ifr := build/padstow_ifr/final/padstow_ifr.def
DOC_RUN_padstow_ifr ?= build/signoff/padstow_ifr
DOC_CLOCK_LOGS_padstow_ifr ?= build/padstow_ifr/reports
DOC_STITCHING_padstow_ifr ?= build/padstow_ifr/place/place.log
DOC_SCAN_padstow_ifr ?= build/checks/scan

DOC_DEF_padstow_ifr_eco1 := build/padstow_ifr_eco1/final/padstow_ifr.def
DOC_RUN_padstow_ifr_eco1 ?= build/signoff/padstow_ifr_eco1
DOC_CLOCK_LOGS_padstow_ifr_eco1 ?= build/padstow_ifr_eco1/reports
DOC_STITCHING_padstow_ifr_eco1 ?= build/padstow_ifr_eco1/apply/apply.log
DOC_SCAN_padstow_ifr_eco1 ?= build/padstow_ifr_eco1/checks_own/scan

DOC_DEF_padstow_ifr_taps2 := build/padstow_ifr_taps2/final/padstow_ifr_taps2.def
DOC_RUN_padstow_ifr_taps2 ?= build/signoff/padstow_ifr_taps2
DOC_CLOCK_LOGS_padstow_ifr_taps2 ?= build/padstow_ifr_taps2/reports
DOC_STITCHING_padstow_ifr_taps2 ?= build/padstow_ifr_taps2/place/place.log
DOC_SCAN_padstow_ifr_taps2 ?= build/padstow_ifr_taps2/checks_own/scan

DOC_DEF_padstow_ifr_f150 := build/padstow_ifr_f150/final/padstow_ifr_f150.def
DOC_SDC_padstow_ifr_f150 := flow/constraints/padstow_ifr_f150.sdc
DOC_RUN_padstow_ifr_f150 ?= build/signoff/padstow_ifr_f150
DOC_CLOCK_LOGS_padstow_ifr_f150 ?= build/padstow_ifr_f150/reports
DOC_STITCHING_padstow_ifr_f150 ?= build/padstow_ifr_f150/place/place.log
DOC_SCAN_padstow_ifr_f150 ?= build/padstow_ifr_f150/checks_own/scan

DOC_DEF_padstow_ifr_eco2 := build/padstow_ifr_eco2/final/padstow_ifr.def
DOC_RUN_padstow_ifr_eco2 ?= build/signoff/padstow_ifr_eco2
DOC_CLOCK_LOGS_padstow_ifr_eco2 ?= build/padstow_ifr_eco2/reports
DOC_STITCHING_padstow_ifr_eco2 ?= build/padstow_ifr_eco2/apply/apply.log
DOC_SCAN_padstow_ifr_eco2 ?= build/padstow_ifr_eco2/checks_own/scan

DOC_DEF_padstow_ifr_f150_eco2 := build/padstow_ifr_f150_eco2/final/padstow_ifr_f150.def
DOC_SDC_padstow_ifr_f150_eco2 := flow/constraints/padstow_ifr_f150.sdc
DOC_RUN_padstow_ifr_f150_eco2 ?= build/signoff/padstow_ifr_f150_eco2
DOC_CLOCK_LOGS_padstow_ifr_f150_eco2 ?= build/padstow_ifr_f150_eco2/reports
DOC_STITCHING_padstow_ifr_f150_eco2 ?= build/padstow_ifr_f150_eco2/place/place.log
DOC_SCAN_padstow_ifr_f150_eco2 ?= build/padstow_ifr_f150_eco2/checks_own/scan

DOC_DEF_padstow_ifr_taps2_eco2 := build/padstow_ifr_taps2_eco2/final/padstow_ifr_taps2.def
DOC_RUN_padstow_ifr_taps2_eco2 ?= build/signoff/padstow_ifr_taps2_eco2
DOC_CLOCK_LOGS_padstow_ifr_taps2_eco2 ?= build/padstow_ifr_taps2_eco2/reports
DOC_STITCHING_padstow_ifr_taps2_eco2 ?= build/padstow_ifr_taps2_eco2/place/place.log
DOC_SCAN_padstow_ifr_taps2_eco2 ?= build/padstow_ifr_taps2_eco2/checks_own/scan

DOC_DEF_padstow_ifr_respin := build/padstow_ifr_respin/final/padstow_ifr.def
DOC_RUN_padstow_ifr_respin ?= build/signoff/padstow_ifr_respin
DOC_CLOCK_LOGS_padstow_ifr_respin ?= build/padstow_ifr_respin/reports
DOC_STITCHING_padstow_ifr_respin ?= build/padstow_ifr_respin/place/place.log
DOC_SCAN_padstow_ifr_respin ?= build/padstow_ifr_respin/checks_own/scan

# Arguments: level, pin order, DEF, sign-off folder, run name, output folder.
port_table = PIN_ORDER=$(2) DEF=$(3) SDC=$(or $(DOC_SDC_$(1)),$(DOC_SDC)) CONFIG=signoff/$(1).toml SIGNOFF=$(4) RUN_NAME="$(5)" OUT=$(6) \
	tclsh flow/scripts/port_table.tcl
# Arguments: level, DEF, sign-off folder, run name, output folder.
run_figures = python3 flow/scripts/run_figures.py --config signoff/$(1).toml --def $(2) --signoff $(3) \
	--run-name "$(4)" --clock-arrivals $(DOC_CLOCK_LOGS_$(1)) --checks-run-name "$(DOC_CHECKS_NAME_$(1))" \
	--stitching $(DOC_STITCHING_$(1)) --scan-check $(DOC_SCAN_$(1)) --chains $(SCAN_CHAINS) \
	--ring-chain $(RING_CHAIN) --out $(5)

.PHONY: doc-tables doc-tables-fail $(addprefix doc-tables-,$(DOC_LEVELS))
doc-tables: $(addprefix doc-tables-,$(DOC_LEVELS))

define doc_level
doc-tables-$(1):
	@test -n "$$(DOC_RUN_NAME_$(1))" -a -n "$$(DOC_CHECKS_NAME_$(1))" \
	  || { echo "doc-tables-$(1): name the runs with DOC_RUN_NAME_$(1) and DOC_CHECKS_NAME_$(1)"; exit 1; }
	@mkdir -p $(DOC_TABLES)/$(1)
	$$(call port_table,$(1),$(DOC_PIN_ORDER),$$(DOC_DEF_$(1)),$$(DOC_RUN_$(1)),$$(DOC_RUN_NAME_$(1)),$(DOC_TABLES)/$(1))
	$$(call run_figures,$(1),$$(DOC_DEF_$(1)),$$(DOC_RUN_$(1)),$$(DOC_RUN_NAME_$(1)),$(DOC_TABLES)/$(1))
endef
$(foreach level,$(DOC_LEVELS),$(eval $(call doc_level,$(level))))

# Each case must stop its generator: the pin order with the converter bus moved to the north edge, the placed DEF
# in place of the signed-off one, and release 1.0's final DEF given to the ECO's run, which read it only as its
# frozen start.
DOC_FAULT_PINS := $(DOC_CASES)/converter_bus_on_north.pins
DOC_FAULT_PLACED := build/padstow_ifr/place/padstow_ifr.def
DOC_FAULT_DEF := $(DOC_DEF_padstow_ifr)
DOC_FAULT_RUN = $(DOC_RUN_padstow_ifr)
DOC_FAULT_NAME = $(or $(DOC_RUN_NAME_padstow_ifr),unnamed)
DOC_ECO_RUN = $(DOC_RUN_padstow_ifr_eco1)
DOC_ECO_NAME = $(or $(DOC_RUN_NAME_padstow_ifr_eco1),unnamed)

doc-tables-fail:
	@rm -rf $(DOC_CASES) && mkdir -p $(DOC_CASES)
	sed -f tests/cases/doc_tables/converter_bus_on_north.edit $(DOC_PIN_ORDER) > $(DOC_FAULT_PINS)
	! cmp -s $(DOC_PIN_ORDER) $(DOC_FAULT_PINS)
	! $(call port_table,padstow_ifr,$(DOC_FAULT_PINS),$(DOC_FAULT_DEF),$(DOC_FAULT_RUN),$(DOC_FAULT_NAME),$(DOC_CASES)) \
	  2> $(DOC_CASES)/port_table.log
	grep "port_table: port dac_valid lies on the south edge" $(DOC_CASES)/port_table.log
	! $(call port_table,padstow_ifr,$(DOC_PIN_ORDER),$(DOC_FAULT_PLACED),$(DOC_FAULT_RUN),$(DOC_FAULT_NAME),$(DOC_CASES)) \
	  2> $(DOC_CASES)/port_table_placed.log
	grep "is not the layout that sign-off run" $(DOC_CASES)/port_table_placed.log
	! $(call run_figures,padstow_ifr,$(DOC_FAULT_PLACED),$(DOC_FAULT_RUN),$(DOC_FAULT_NAME),$(DOC_CASES)) \
	  2> $(DOC_CASES)/run_figures_placed.log
	grep "is not the layout that sign-off run" $(DOC_CASES)/run_figures_placed.log
	! $(call port_table,padstow_ifr_eco1,$(DOC_PIN_ORDER),$(DOC_FAULT_DEF),$(DOC_ECO_RUN),$(DOC_ECO_NAME),$(DOC_CASES)) \
	  2> $(DOC_CASES)/port_table_frozen.log
	grep "is not the layout that sign-off run" $(DOC_CASES)/port_table_frozen.log
	! $(call run_figures,padstow_ifr_eco1,$(DOC_FAULT_DEF),$(DOC_ECO_RUN),$(DOC_ECO_NAME),$(DOC_CASES)) \
	  2> $(DOC_CASES)/run_figures_frozen.log
	grep "is not the layout that sign-off run" $(DOC_CASES)/run_figures_frozen.log
