F150_DESIGN := padstow_ifr_f150
F150_BUILD := build/$(F150_DESIGN)
F150_STAMPS := $(F150_BUILD)/stamps
F150_SOURCES := $(F150_BUILD)/src
F150_JSON := f150/design.json

# Release 1.1's patches, which must apply, then the grade's own, of which a missing or empty one is skipped.
# Every patch applies without fuzz, so that a hunk which no longer fits stops the build.
F150_RELEASE_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
F150_PATCHES := f150/rtl.patch f150/model.patch f150/tb.patch

# GRADE SETTINGS
# Passed to every make of the grade, and hashed into its stamps beside the release's settings.
include flow/config_f150.mk
ifeq ($(DESIGN),$(F150_DESIGN))
FLOW_SETTINGS += flow/config_f150.mk
endif

# The release's stages run again in a make of their own with the grade's names and files.
F150_VARS = DESIGN=$(F150_DESIGN) DESIGN_JSON=$(F150_JSON) SDC=flow/constraints/padstow_ifr_f150.sdc \
	PIN_ORDER=flow/pins/padstow_ifr.pins LAYOUT_PICTURE=doc/layout_f150.png FIXED_OUTLINE="$(F150_FIXED_OUTLINE)" \
	CHANNEL_A_HEIGHT=$(F150_CHANNEL_A_HEIGHT) START_UTILIZATION_MAX=$(F150_START_UTILIZATION_MAX) \
	EARLY=build/signoff/$(F150_DESIGN).early CONGESTION_PICTURE=$(F150_BUILD)/congestion.png
F150_TARGETS := synth floorplan place cts groute route final views picture check check-fails flow-gates equivalence \
	early congestion congestion-picture unit-slack sram-paths

.PHONY: f150-sources $(addprefix f150-,$(F150_TARGETS))

define f150_stamp
	@mkdir -p $(F150_STAMPS)
	$(call content_stamp,$(1),$(2),$(3))
endef

$(F150_STAMPS)/sources: FORCE
	$(call f150_stamp,sources,$$(find rtl model tb -type f | sort) $(F150_RELEASE_PATCHES) \
	  $(wildcard $(F150_PATCHES)) $(F150_JSON),"$(F150_RELEASE_PATCHES) $(F150_PATCHES)")

# SOURCES
# Release 1.0's RTL, model and bench with both sets of patches. The RTL files are those of the grade's
# design file, in its order, and every RTL file of the copy must be among them.
f150-sources: $(F150_SOURCES)/files.txt
$(F150_SOURCES)/files.txt: $(F150_STAMPS)/sources
	rm -rf $(F150_SOURCES)
	mkdir -p $(F150_SOURCES)
	cp -r rtl model tb $(F150_SOURCES)/
	@for patch in $(F150_RELEASE_PATCHES); do \
	  patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(F150_SOURCES) < $$patch \
	    || { echo "f150-sources: $$patch does not apply"; exit 1; }; \
	done
	@for patch in $(F150_PATCHES); do \
	  if [ -s $$patch ]; then \
	    patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(F150_SOURCES) < $$patch \
	      || { echo "f150-sources: $$patch does not apply"; exit 1; }; \
	  else \
	    echo "f150-sources: $$patch is missing or empty, not applied"; \
	  fi; \
	done
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(F150_JSON) > $@.new
	@for file in $(F150_SOURCES)/rtl/*.sv; do \
	  grep -qx "$$file" $@.new || { echo "f150-sources: $$file is not listed in $(F150_JSON)"; exit 1; }; \
	done
	@for file in $$(cat $@.new); do \
	  test -f $$file || { echo "f150-sources: $$file is listed in $(F150_JSON) but missing"; exit 1; }; \
	done
	@mv $@.new $@

# STAGES
# For example `make f150-final THREADS=4`.
$(addprefix f150-,$(F150_TARGETS)): f150-%: f150-sources
	$(MAKE) --no-print-directory $* $(F150_VARS)

# CELLS BY UNIT
# Each unit synthesized alone with the block's library, clock and corner and the parameters that the block gives
# it, beside the registers of the flat netlist that carry its instance name. Run after `make f150-synth`.
F150_UNITS := ifr_ring_node ifr_regs ifr_playout ifr_segment_store ifr_evaluator ifr_timing_acc ifr_farrow ifr_nco \
	ifr_cordic ifr_gain ifr_predistorter ifr_lms ifr_passthrough
F150_UNIT_CELLS := $(F150_BUILD)/unit_cells

.PHONY: f150-unit-cells
f150-unit-cells: $(F150_SOURCES)/files.txt
	@rm -rf $(F150_UNIT_CELLS) && mkdir -p $(F150_UNIT_CELLS)
	@for entry in $(F150_UNITS); do \
	  unit=$${entry%%:*}; parameters=$$(echo $${entry#$$unit} | tr -d : | tr , ' '); \
	  $(call unit_cells,$(F150_UNIT_CELLS),$$unit,$$parameters,$$(cat $(F150_SOURCES)/files.txt)) \
	    > $(F150_UNIT_CELLS)/$$unit.log 2>&1 || { tail -20 $(F150_UNIT_CELLS)/$$unit.log; exit 1; }; \
	  cat $(F150_UNIT_CELLS)/$$unit.count; \
	done
	python3 flow/scripts/unit_cells.py --counts $(F150_UNIT_CELLS) --units "$(F150_UNITS)" \
	  --netlist $(F150_BUILD)/synth/$(F150_DESIGN).v --liberty $(SLOW_LIB) --out $(F150_UNIT_CELLS)/units.txt

# PLACED CONGESTION
# A global route of the placed layout with the release's layers and adjustments, drawn as the congestion picture.
# It is a look ahead of the clock tree, and no stage reads it.
F150_PROBE := $(F150_BUILD)/place_probe

.PHONY: f150-place-congestion
f150-place-congestion: f150-place
	@rm -rf $(F150_PROBE) && mkdir -p $(F150_PROBE)
	DB=$(F150_BUILD)/place/$(F150_DESIGN).odb OUT=$(F150_PROBE) \
	  $(call layout,flow/scripts/eco_groute.tcl,$(F150_PROBE)/groute.log) > /dev/null \
	  || { tail -20 $(F150_PROBE)/groute.log; exit 1; }
	mv $(F150_PROBE)/groute.odb $(F150_PROBE)/$(F150_DESIGN).odb
	$(MAKE) --no-print-directory congestion-picture $(F150_VARS) GROUTE=$(F150_PROBE) REPORTS=$(F150_PROBE) \
	  CONGESTION_PICTURE=$(F150_PROBE)/placed_congestion.png

# GRADE OWN CHECKS
# The release's own checks on the grade's layout, read with the layout stages left out so that no check can
# rebuild it. The benches and the RTL fault cases take the patched sources, and the worst paths the grade's
# sign-off run.
F150_SIGNOFF_RUN ?= build/signoff/$(F150_DESIGN)
# The xprop fault case is the derivative's, which is written against release 1.1's playout unit that the grade
# also carries.
F150_CHECK_VARS = $(F150_VARS) GIVEN_LAYOUT=1 CHECK_DIR=$(F150_BUILD)/checks_own SOURCE_ROOT=$(F150_SOURCES) \
	SIGNOFF_RUN=$(F150_SIGNOFF_RUN) XPROP_FAULT_PATCH=tests/cases/taps2/xprop_skid_count_without_reset.patch

# PINS AGAINST RELEASE 1.1
# Every pin of the grade's abstract where release 1.1's abstract has it, so that the grade drops into its place.
# The fault case moves one pin of a copy. Both abstracts come from their levels' views.
F150_LEF := $(F150_BUILD)/views/$(F150_DESIGN).lef
F150_RELEASED_LEF := $(ECO_BUILD)/views/$(DESIGN).lef

.PHONY: f150-same-pins f150-same-pins-fault
f150-same-pins:
	python3 tests/views/same_pins.py --lef $(F150_LEF) --released $(F150_RELEASED_LEF)

f150-same-pins-fault:
	@mkdir -p $(F150_BUILD)/cases
	sed -f tests/cases/f150/moved_pin.sed $(F150_LEF) > $(F150_BUILD)/cases/moved_pin.lef
	! cmp -s $(F150_LEF) $(F150_BUILD)/cases/moved_pin.lef
	! python3 tests/views/same_pins.py --lef $(F150_BUILD)/cases/moved_pin.lef --released $(F150_RELEASED_LEF)

# The layout check refuses a floorplan over the grade's starting utilization.
.PHONY: f150-utilization-fault
f150-utilization-fault: f150-place
	@mkdir -p $(F150_BUILD)/cases
	! CHECK_STAGE=floorplan DEF=$(F150_BUILD)/floorplan/$(F150_DESIGN).def \
	  SYNCHRONIZERS=$(F150_BUILD)/synth/synchronizers.txt START_UTILIZATION_MAX=50 FIXED_OUTLINE="$(F150_FIXED_OUTLINE)" \
	  DESIGN=$(F150_DESIGN) $(OPENROAD) $(CHECK_LAYOUT_SCRIPT) > $(F150_BUILD)/cases/utilization.log 2>&1
	grep "utilization" $(F150_BUILD)/cases/utilization.log
