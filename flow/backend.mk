include tools/backend_tools.mk

CTS := $(BUILD)/cts
GROUTE := $(BUILD)/groute
ROUTE := $(BUILD)/route
FINAL := $(BUILD)/final
VIEWS := $(BUILD)/views
CHECKS := $(BUILD)/checks
ECO := $(BUILD)/eco

# KIT VIEWS FOR THE GDS
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
MACRO_GDS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# Worst setup slack on global routes below which detailed routing does not start. Global routes read about
# 0.5 ns worse than the extracted layout on this kit.
ROUTE_START_SLACK := -0.3

export ROUTE_START_SLACK

.PHONY: cts groute route final views picture clock-arrival clock-arrival-fault checks checks-fail eco

BACKEND_SETTINGS = $(FLOW_SETTINGS) flow/backend.mk flow/scripts/read_libraries.tcl flow/scripts/open_layout.tcl \
	flow/scripts/free_scan_enable.tcl flow/scripts/report.tcl

ifndef GIVEN_LAYOUT
# The clock tree stage reads the placed layout, or a level's layout after a stage of its own (the respin's spares).
CTS_FROM ?= $(PLACE)

$(STAMPS)/cts: FORCE
	$(call content_stamp,cts,$(CTS_FROM)/$(DESIGN).odb flow/scripts/cts.tcl $(BACKEND_SETTINGS),"$(THREADS)")

$(STAMPS)/groute: FORCE
	$(call content_stamp,groute,$(CTS)/$(DESIGN).odb flow/scripts/global_route.tcl $(BACKEND_SETTINGS),"$(THREADS)")

$(STAMPS)/route: FORCE
	$(call content_stamp,route,$(GROUTE)/$(DESIGN).odb flow/scripts/detail_route.tcl $(BACKEND_SETTINGS),"$(THREADS)")

# The final stage reads the routed layout, or a level's layout after a stage of its own (a timing ECO).
FINAL_FROM ?= $(ROUTE)

$(STAMPS)/final: FORCE
	$(call content_stamp,final,$(FINAL_FROM)/$(DESIGN).odb flow/scripts/finish.tcl $(BACKEND_SETTINGS),"$(THREADS)")

# CLOCK TREES
# Trees for both clocks, SRAM clock branches, then setup and hold repair at both corners.
cts: $(CTS)/$(DESIGN).odb
$(CTS)/$(DESIGN).odb: $(CTS_FROM)/$(DESIGN).odb $(STAMPS)/cts
	@mkdir -p $(CTS)
	DB=$(CTS_FROM)/$(DESIGN).odb OUT=$(CTS) \
	  $(call layout,flow/scripts/cts.tcl,$(CTS)/cts.log) > /dev/null || { tail -30 $(CTS)/cts.log; exit 1; }
	@grep -h "^cts:\|_CLK  *slow" $(CTS)/cts.log

# ROUTING
# Global routing stops on overflow; detailed routing starts only once setup is nearly met on the global routes.
groute: $(GROUTE)/$(DESIGN).odb
$(GROUTE)/$(DESIGN).odb: $(CTS)/$(DESIGN).odb $(STAMPS)/groute
	@mkdir -p $(GROUTE)
	DB=$(CTS)/$(DESIGN).odb OUT=$(GROUTE) \
	  $(call layout,flow/scripts/global_route.tcl,$(GROUTE)/groute.log) > /dev/null || { tail -30 $(GROUTE)/groute.log; exit 1; }
	@grep -h "^groute:\|^global_route:" $(GROUTE)/groute.log

route: $(ROUTE)/$(DESIGN).odb
$(ROUTE)/$(DESIGN).odb: $(GROUTE)/$(DESIGN).odb $(STAMPS)/route
	@mkdir -p $(ROUTE)
	DB=$(GROUTE)/$(DESIGN).odb OUT=$(ROUTE) \
	  $(call layout,flow/scripts/detail_route.tcl,$(ROUTE)/route.log) > /dev/null || { tail -30 $(ROUTE)/route.log; exit 1; }
	@grep -h "^route:" $(ROUTE)/route.log

# FINAL LAYOUT
# Fill, supplies, DEF for sign-off and the netlist, then the GDS from the kit's drawn cells and macros.
$(FINAL)/$(DESIGN).odb $(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).v &: $(FINAL_FROM)/$(DESIGN).odb $(STAMPS)/final
	@mkdir -p $(FINAL)
	DB=$(FINAL_FROM)/$(DESIGN).odb OUT=$(FINAL) \
	  $(call layout,flow/scripts/finish.tcl,$(FINAL)/final.log) > /dev/null || { tail -30 $(FINAL)/final.log; exit 1; }
	@grep -h "^final:" $(FINAL)/final.log

$(FINAL)/$(DESIGN).gds: $(FINAL)/$(DESIGN).def flow/scripts/merge_gds.py
	$(GDS_PYTHON) flow/scripts/merge_gds.py --def $< --top $(DESIGN) --map $(LAYER_MAP) \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS) $(MACRO_GDS),--gds $(gds)) --out $@

endif

final: $(FINAL)/$(DESIGN).gds views

# PICTURE
LAYOUT_PICTURE := doc/layout.png
# Small enough to open the README.
PICTURE_WIDTH := 480
picture: $(LAYOUT_PICTURE)
$(LAYOUT_PICTURE): $(FINAL)/$(DESIGN).gds flow/scripts/picture.py
	$(GDS_PYTHON) flow/scripts/picture.py --gds $< --layers $(LAYER_PROPERTIES) --out $@ --width $(PICTURE_WIDTH)

# CLOCK ARRIVALS
# Insertion delay and skew of each clock at its registers, and the arrival at the SRAM clock pins, in every mode at
# both corners. They are figures for the integration notes, and the sign-off clock and electrical checks judge the
# trees. A session that gives no arrival fails.
CLOCK_MODES := func shift
CLOCK_CORNERS := slow fast

clock-arrival: $(FINAL)/$(DESIGN).def
	@mkdir -p $(REPORTS)
	@status=0; \
	for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  log=$(REPORTS)/clock_arrival.$$mode.$$corner.log; \
	  DEF=$(FINAL)/$(DESIGN).def MODE=$$mode CORNER=$$corner $(call open_timer,flow/scripts/clock_arrival.tcl) > $$log 2>&1 \
	    || status=1; \
	  grep -h "^$$mode $$corner" $$log || { echo "clock-arrival $$mode $$corner: no result, see $$log"; status=1; }; \
	done; done; \
	exit $$status

# A layout that is missing, and a clock defined on a data input that reaches no clock pin, must each fail.
clock-arrival-fault:
	@mkdir -p $(REPORTS)/cases
	@if DEF=$(REPORTS)/cases/missing.def MODE=func CORNER=slow $(call open_timer,flow/scripts/clock_arrival.tcl) \
	     > $(REPORTS)/cases/clock_arrival_missing.log 2>&1; then \
	  echo "clock-arrival-fault: the report passed without a layout"; exit 1; \
	fi
	@grep -h "missing.def does not exist" $(REPORTS)/cases/clock_arrival_missing.log
	@if DEF=tests/cases/clock_tree/skewed.def SDC=tests/cases/clock_tree/clock_on_data_port.sdc MODE=func CORNER=slow \
	     $(call open_timer,flow/scripts/clock_arrival.tcl) > $(REPORTS)/cases/clock_arrival_unclocked.log 2>&1; then \
	  echo "clock-arrival-fault: the report passed a clock that reaches no register"; exit 1; \
	fi
	@grep -h "no register with a clock arrival" $(REPORTS)/cases/clock_arrival_unclocked.log

# LAYER CHECK
# No signal above the top routing layer, and nothing of the block on the chip's layers, in the DEF and the GDS.
checks: $(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).gds
	$(GDS_PYTHON) flow/checks/top_layers.py --def $(FINAL)/$(DESIGN).def --tech-lef $(TECH_LEF) \
	  --gds $(FINAL)/$(DESIGN).gds

# The high wires must fail it.
checks-fail:
	@mkdir -p $(CHECKS)/cases
	@$(GDS_PYTHON) flow/scripts/merge_gds.py --def tests/cases/top_layers/high_wires.def --top high_wires \
	  --map $(LAYER_MAP) --lef $(TECH_LEF) --out $(CHECKS)/cases/high_wires.gds > /dev/null
	@if $(GDS_PYTHON) flow/checks/top_layers.py --def tests/cases/top_layers/high_wires.def --tech-lef $(TECH_LEF) \
	     --gds $(CHECKS)/cases/high_wires.gds > $(CHECKS)/cases/top_layers.log 2>&1; then \
	  echo "checks-fail: top_layers passed the high wires"; exit 1; \
	fi
	@grep -h "FAIL" $(CHECKS)/cases/top_layers.log

# ECO
# Repairs what sign-off still finds on the finished layout, as a stage of its own.
eco: $(ECO)/$(DESIGN).odb
$(ECO)/$(DESIGN).odb: $(FINAL)/$(DESIGN).odb flow/scripts/eco.tcl
	@mkdir -p $(ECO)
	DB=$(FINAL)/$(DESIGN).odb OUT=$(ECO) ECO_PARASITICS=build/signoff/$(DESIGN)/parasitics \
	  $(call layout,flow/scripts/eco.tcl,$(ECO)/eco.log) > /dev/null || { tail -30 $(ECO)/eco.log; exit 1; }
	@grep -h "^eco:" $(ECO)/eco.log
