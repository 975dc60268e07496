# DOCUMENT TABLES
# The integration notes include tables generated from the pin order, the final layout, the constraints and one
# sign-off run. DOC_RUN names that run, and the generator refuses a final DEF that the run did not read.
DOC_RUN ?= build/signoff/$(DESIGN)
DOC_TABLES := doc/integration
DOC_DEF := $(BUILD)/final/$(DESIGN).def
DOC_CASES ?= $(BUILD)/cases/doc_tables

port_table = PIN_ORDER=$(1) DEF=$(DOC_DEF) SDC=$(SDC) OUT=$(2) tclsh flow/scripts/port_table.tcl
run_figures = python3 flow/scripts/run_figures.py --signoff $(DOC_RUN) --checks $(CHECKS) --def $(1) \
	--stitching $(PLACE)/place.log --scan-check $(CHECK_DIR)/scan --chains $(SCAN_CHAINS) --ring-chain $(RING_CHAIN) \
	--out $(2)

.PHONY: doc-tables doc-tables-fail
doc-tables:
	@mkdir -p $(DOC_TABLES)
	$(call port_table,$(PIN_ORDER),$(DOC_TABLES))
	$(call run_figures,$(DOC_DEF),$(DOC_TABLES))

# The pin order with the converter bus moved to the north edge, and the placed DEF in place of the signed-off one.
# Each must stop its generator.
doc-tables-fail:
	@rm -rf $(DOC_CASES) && mkdir -p $(DOC_CASES)
	sed -f tests/cases/doc_tables/converter_bus_on_north.edit $(PIN_ORDER) > $(DOC_CASES)/converter_bus_on_north.pins
	! cmp -s $(PIN_ORDER) $(DOC_CASES)/converter_bus_on_north.pins
	! $(call port_table,$(DOC_CASES)/converter_bus_on_north.pins,$(DOC_CASES)) 2> $(DOC_CASES)/port_table.log
	grep "port_table: port dac_valid lies on the south edge" $(DOC_CASES)/port_table.log
	! $(call run_figures,$(PLACE)/$(DESIGN).def,$(DOC_CASES)) 2> $(DOC_CASES)/run_figures.log
	grep "is not the layout that sign-off run" $(DOC_CASES)/run_figures.log
