# HAND-OFF VIEWS
# Every view of a corner comes from a session with only that corner loaded, so that no view takes the other
# corner's delays.
VIEW_CORNERS := slow fast
VIEW_MODES := func shift
READBACK := $(VIEWS)/readback

# The views name the finished layout by its full path, which no rule makes, so that a call with another thread
# count does not rebuild the layout. `make final` builds the layout before it reaches the views.
LAYOUT := $(abspath $(FINAL))

# Where the finished layout is missing, the views stop and name the target that builds it.
$(addprefix $(LAYOUT)/$(DESIGN),.odb .def .v):
	@echo "views: $@ is missing; the level's final target (such as make final or make f150-eco2-final) builds it"
	@exit 1

VIEW_FILES := $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	  $(VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc $(VIEWS)/$(DESIGN)_$(mode)_$(corner)_model.sdc))

.PHONY: views readback readback-fault check-views check-views-fault
views: $(VIEW_FILES)

# PARASITICS
# The kit's calibrated rules have one nominal model. As in sign-off, maximum RC for the slow corner and minimum RC
# for the fast one are that extraction with its capacitance scaled, and its resistance as extracted.
EXTRACTION_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
CAPACITANCE_SCALE_slow := 1.12
CAPACITANCE_SCALE_fast := 0.88

# The layout tool's own extractor read 3.3% more capacitance than sign-off's on this layout, so the SPEF comes
# from OpenROAD's extractor, which sign-off runs (runs/views-readback.rst).
$(VIEWS)/$(DESIGN)_%.spef: $(LAYOUT)/$(DESIGN).def flow/scripts/parasitics.tcl flow/views.mk
	@mkdir -p $(VIEWS)
	CORNER=$* CAPACITANCE_SCALE=$(CAPACITANCE_SCALE_$*) DEF=$< EXTRACTION_RULES=$(EXTRACTION_RULES) SPEF=$@ \
	  $(call open_timer,flow/scripts/parasitics.tcl) > $(VIEWS)/parasitics_$*.log 2>&1 \
	  || { tail -30 $(VIEWS)/parasitics_$*.log; exit 1; }
	@grep -h "^parasitics:" $(VIEWS)/parasitics_$*.log

# CONSTRAINTS
# For each mode and corner, the flow constraints with port budgets as plain numbers, once with the driving cells
# for timing the block alone and once without them for timing models.
define handoff_constraints
$(VIEWS)/$(DESIGN)_$(1)_$(2).sdc $(VIEWS)/$(DESIGN)_$(1)_$(2)_model.sdc &: $(LAYOUT)/$(DESIGN).odb \
	  $(VIEWS)/$(DESIGN)_$(2).spef $(SDC) flow/scripts/handoff_sdc.tcl
	@mkdir -p $(VIEWS)
	MODE=$(1) CORNER=$(2) DB=$(LAYOUT)/$(DESIGN).odb SPEF=$(VIEWS)/$(DESIGN)_$(2).spef OUT=$(VIEWS) \
	  $$(call layout,flow/scripts/handoff_sdc.tcl,$(VIEWS)/handoff_sdc_$(1)_$(2).log) > /dev/null \
	  || { tail -30 $(VIEWS)/handoff_sdc_$(1)_$(2).log; exit 1; }
	@grep -h "^handoff_sdc:" $(VIEWS)/handoff_sdc_$(1)_$(2).log
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_constraints,$(mode),$(corner)))))

# TIMING MODELS AND ABSTRACT
# The models are written in functional mode. The abstract comes from the slow session.
define timing_model
$(VIEWS)/$(DESIGN)_$(1).lib $(2) &: $(LAYOUT)/$(DESIGN).odb $(VIEWS)/$(DESIGN)_$(1).spef \
	  $(VIEWS)/$(DESIGN)_func_$(1)_model.sdc flow/scripts/views.tcl
	@mkdir -p $(VIEWS)
	CORNER=$(1) DB=$(LAYOUT)/$(DESIGN).odb SPEF=$(VIEWS)/$(DESIGN)_$(1).spef \
	  MODEL_SDC=$(VIEWS)/$(DESIGN)_func_$(1)_model.sdc LIB=$(VIEWS)/$(DESIGN)_$(1).lib $(if $(2),LEF=$(2)) \
	  $$(call layout,flow/scripts/views.tcl,$(VIEWS)/views_$(1).log) > /dev/null \
	  || { tail -30 $(VIEWS)/views_$(1).log; exit 1; }
	@grep -h "^views:" $(VIEWS)/views_$(1).log
endef
$(eval $(call timing_model,slow,$(VIEWS)/$(DESIGN).lef))
$(eval $(call timing_model,fast,))

$(VIEWS)/$(DESIGN).v: $(LAYOUT)/$(DESIGN).v
	@mkdir -p $(VIEWS)
	cp $< $@

# READ-BACK
# The boundary of the flat layout and of the views at each corner, setup and hold. The views session fails where
# a port group reads more slack than flat by over the tolerance.
READBACK_TOLERANCE := 0.10

$(READBACK)/flat_%.txt: $(LAYOUT)/$(DESIGN).odb $(VIEWS)/$(DESIGN)_%.spef $(SDC) flow/scripts/readback.tcl
	@mkdir -p $(READBACK)
	SOURCE=flat CORNER=$* DB=$(LAYOUT)/$(DESIGN).odb SPEF=$(VIEWS)/$(DESIGN)_$*.spef OUT=$(READBACK) TABLE=$@.new \
	  $(call layout,flow/scripts/readback.tcl,$(READBACK)/flat_$*.log) > /dev/null \
	  || { tail -30 $(READBACK)/flat_$*.log; exit 1; }
	@grep -h "^readback:" $(READBACK)/flat_$*.log
	@mv $@.new $@

$(READBACK)/views_%.txt: $(READBACK)/flat_%.txt $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_%.lib \
	  $(VIEWS)/$(DESIGN)_func_%.sdc flow/scripts/readback.tcl
	SOURCE=views CORNER=$* LEF=$(VIEWS)/$(DESIGN).lef LIB=$(VIEWS)/$(DESIGN)_$*.lib \
	  HANDOFF_SDC=$(VIEWS)/$(DESIGN)_func_$*.sdc OUT=$(READBACK) TABLE=$@.new FLAT_TABLE=$< \
	  COMPARISON=$(READBACK)/boundary_$*.tsv READBACK_TOLERANCE=$(READBACK_TOLERANCE) \
	  $(call layout,flow/scripts/readback.tcl,$(READBACK)/views_$*.log) > /dev/null \
	  || { grep -h "^readback:\|^Error\|^\[ERROR" $(READBACK)/views_$*.log; exit 1; }
	@! grep -h "^\[WARNING STA" $(READBACK)/views_$*.log
	@grep -h "^readback:" $(READBACK)/views_$*.log
	@mv $@.new $@

readback: $(foreach corner,$(VIEW_CORNERS),$(READBACK)/flat_$(corner).txt $(READBACK)/views_$(corner).txt)

# Hand-off constraints whose output hold budgets were turned into positive delays must fail the read-back.
readback-fault: $(READBACK)/flat_slow.txt $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_slow.lib \
	  $(VIEWS)/$(DESIGN)_func_slow.sdc
	@mkdir -p $(VIEWS)/faults
	sed -E -f tests/views/output_hold_sign.sed $(VIEWS)/$(DESIGN)_func_slow.sdc > $(VIEWS)/faults/$(DESIGN)_func_slow.sdc
	! SOURCE=views CORNER=slow LEF=$(VIEWS)/$(DESIGN).lef LIB=$(VIEWS)/$(DESIGN)_slow.lib \
	  HANDOFF_SDC=$(VIEWS)/faults/$(DESIGN)_func_slow.sdc OUT=$(VIEWS)/faults TABLE=$(VIEWS)/faults/views_slow.txt \
	  FLAT_TABLE=$(READBACK)/flat_slow.txt COMPARISON=$(VIEWS)/faults/boundary_slow.tsv \
	  READBACK_TOLERANCE=$(READBACK_TOLERANCE) \
	  $(call layout,flow/scripts/readback.tcl,$(VIEWS)/faults/readback.log) > /dev/null
	grep -h "hold .*, FAIL$$" $(VIEWS)/faults/readback.log

# ABSTRACT AND PIN ORDER
# The abstract against the pin order and the final DEF: every port on its edge, layer and place, supplies on
# TopMetal1, obstructions over the signal layers and TopMetal2 left to the chip.
check_views = python3 tests/views/check_views.py --lef $(1) --def $(LAYOUT)/$(DESIGN).def --pins $(2) \
	--design $(DESIGN) --signal-layers Metal1 Metal2 Metal3 Metal4 Metal5 --supply-layer TopMetal1 \
	--obstructed Metal1 Metal2 Metal3 Metal4 Metal5 --free TopVia2 TopMetal2

check-views: $(VIEWS)/$(DESIGN).lef $(LAYOUT)/$(DESIGN).def
	$(call check_views,$(VIEWS)/$(DESIGN).lef,$(PIN_ORDER))

# Each broken input must fail the check: a pin order with the ring words reversed, and an abstract whose supplies
# were moved to TopMetal2 and whose Metal3 obstruction was dropped.
check-views-fault: $(VIEWS)/$(DESIGN).lef $(LAYOUT)/$(DESIGN).def
	@mkdir -p $(VIEWS)/faults
	! $(call check_views,$(VIEWS)/$(DESIGN).lef,tests/views/ring_words_reversed.pins) > $(VIEWS)/faults/pins.log
	grep -h "FAIL pin order line 5: ring_in_data" $(VIEWS)/faults/pins.log | head -3
	sed -f tests/views/supplies_on_topmetal2.sed $(VIEWS)/$(DESIGN).lef > $(VIEWS)/faults/$(DESIGN).lef
	! $(call check_views,$(VIEWS)/faults/$(DESIGN).lef,$(PIN_ORDER)) > $(VIEWS)/faults/lef.log
	grep -h "FAIL supply pin VDD lies on\|FAIL no obstruction over the whole block on Metal3" $(VIEWS)/faults/lef.log
