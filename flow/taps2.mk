TAPS2_DESIGN := padstow_ifr_taps2
TAPS2_BUILD := build/$(TAPS2_DESIGN)
TAPS2_STAMPS := $(TAPS2_BUILD)/stamps
TAPS2_SOURCES := $(TAPS2_BUILD)/src
TAPS2_JSON := taps2/design.json

# Release 1.1's patches, which must apply, then the derivative's own, of which a missing or empty one is skipped.
# Every patch applies without fuzz, so that a hunk which no longer fits stops the build.
TAPS2_RELEASE_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
TAPS2_PATCHES := taps2/rtl.patch taps2/model.patch taps2/tb.patch

# DERIVATIVE SETTINGS
# Read only when make builds the derivative, and hashed into its stamps beside the release's settings.
ifeq ($(DESIGN),$(TAPS2_DESIGN))
include flow/config_taps2.mk
FLOW_SETTINGS += flow/config_taps2.mk
endif

# The release's stages run again in a make of their own with the derivative's names and files. The layout check's
# macro count and regions are given here and not in the settings, because the own checks read the derivative's
# layout in a make that leaves out this file and the settings with it.
TAPS2_VARS = DESIGN=$(TAPS2_DESIGN) DESIGN_JSON=$(TAPS2_JSON) SDC=flow/constraints/padstow_ifr.sdc \
	PIN_ORDER=flow/pins/padstow_ifr.pins TABLE_RAMS=4 REGISTER_REGIONS="tap_sum output_register" \
	BAD_CASES="$(wildcard tests/cases/*.sed tests/cases/taps2/*.sed)" LAYOUT_PICTURE=doc/layout_taps2.png \
	EARLY=build/signoff/$(TAPS2_DESIGN).early CONGESTION_PICTURE=$(TAPS2_BUILD)/congestion.png
TAPS2_TARGETS := synth floorplan place cts groute route final views picture check check-fails flow-gates equivalence \
	early congestion congestion-picture

.PHONY: taps2-sources $(addprefix taps2-,$(TAPS2_TARGETS))

define taps2_stamp
	@mkdir -p $(TAPS2_STAMPS)
	$(call content_stamp,$(1),$(2),$(3))
endef

$(TAPS2_STAMPS)/sources: FORCE
	$(call taps2_stamp,sources,$$(find rtl model tb -type f | sort) $(TAPS2_RELEASE_PATCHES) \
	  $(wildcard $(TAPS2_PATCHES)) $(TAPS2_JSON),"$(TAPS2_RELEASE_PATCHES) $(TAPS2_PATCHES)")

# SOURCES
# Release 1.0's RTL, model and bench with both sets of patches. The RTL files are those of the derivative's
# design file, in its order, and every RTL file of the copy must be among them.
taps2-sources: $(TAPS2_SOURCES)/files.txt
$(TAPS2_SOURCES)/files.txt: $(TAPS2_STAMPS)/sources
	rm -rf $(TAPS2_SOURCES)
	mkdir -p $(TAPS2_SOURCES)
	cp -r rtl model tb $(TAPS2_SOURCES)/
	@for patch in $(TAPS2_RELEASE_PATCHES); do \
	  patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(TAPS2_SOURCES) < $$patch \
	    || { echo "taps2-sources: $$patch does not apply"; exit 1; }; \
	done
	@for patch in $(TAPS2_PATCHES); do \
	  if [ -s $$patch ]; then \
	    patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(TAPS2_SOURCES) < $$patch \
	      || { echo "taps2-sources: $$patch does not apply"; exit 1; }; \
	  else \
	    echo "taps2-sources: $$patch is missing or empty, not applied"; \
	  fi; \
	done
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(TAPS2_JSON) > $@.new
	@for file in $(TAPS2_SOURCES)/rtl/*.sv; do \
	  grep -qx "$$file" $@.new || { echo "taps2-sources: $$file is not listed in $(TAPS2_JSON)"; exit 1; }; \
	done
	@for file in $$(cat $@.new); do \
	  test -f $$file || { echo "taps2-sources: $$file is listed in $(TAPS2_JSON) but missing"; exit 1; }; \
	done
	@mv $@.new $@

# STAGES
# For example `make taps2-final THREADS=4`.
$(addprefix taps2-,$(TAPS2_TARGETS)): taps2-%: taps2-sources
	$(MAKE) --no-print-directory $* $(TAPS2_VARS)

# CELLS BY UNIT
# Each unit synthesized alone with the block's library, clock and corner and the parameters that the block gives
# it, beside the registers of the flat netlist that carry its instance name. Run after `make taps2-synth`.
TAPS2_UNITS := ifr_ring_node ifr_regs:MEMORY_TAPS=2 ifr_playout ifr_segment_store ifr_evaluator:PORT_DELAY=25 \
	ifr_timing_acc ifr_farrow ifr_nco ifr_cordic ifr_gain ifr_predistorter:MEMORY_TAPS=2 \
	ifr_lms:MEMORY_TAPS=2,PORT_LATENCY=25 ifr_passthrough
TAPS2_UNIT_CELLS := $(TAPS2_BUILD)/unit_cells

.PHONY: taps2-unit-cells
taps2-unit-cells: $(TAPS2_SOURCES)/files.txt
	@rm -rf $(TAPS2_UNIT_CELLS) && mkdir -p $(TAPS2_UNIT_CELLS)
	@for entry in $(TAPS2_UNITS); do \
	  unit=$${entry%%:*}; parameters=$$(echo $${entry#$$unit} | tr -d : | tr , ' '); \
	  $(call unit_cells,$(TAPS2_UNIT_CELLS),$$unit,$$parameters,$$(cat $(TAPS2_SOURCES)/files.txt)) \
	    > $(TAPS2_UNIT_CELLS)/$$unit.log 2>&1 || { tail -20 $(TAPS2_UNIT_CELLS)/$$unit.log; exit 1; }; \
	  cat $(TAPS2_UNIT_CELLS)/$$unit.count; \
	done
	python3 flow/scripts/unit_cells.py --counts $(TAPS2_UNIT_CELLS) --units "$(TAPS2_UNITS)" \
	  --netlist $(TAPS2_BUILD)/synth/$(TAPS2_DESIGN).v --liberty $(SLOW_LIB) --out $(TAPS2_UNIT_CELLS)/units.txt

# PLACED CONGESTION
# A global route of the placed layout with the release's layers and adjustments, drawn as the congestion picture.
# It is a look ahead of the clock tree, and no stage reads it.
TAPS2_PROBE := $(TAPS2_BUILD)/place_probe

.PHONY: taps2-place-congestion
taps2-place-congestion: taps2-place
	@rm -rf $(TAPS2_PROBE) && mkdir -p $(TAPS2_PROBE)
	DB=$(TAPS2_BUILD)/place/$(TAPS2_DESIGN).odb OUT=$(TAPS2_PROBE) \
	  $(call layout,flow/scripts/eco_groute.tcl,$(TAPS2_PROBE)/groute.log) > /dev/null \
	  || { tail -20 $(TAPS2_PROBE)/groute.log; exit 1; }
	mv $(TAPS2_PROBE)/groute.odb $(TAPS2_PROBE)/$(TAPS2_DESIGN).odb
	$(MAKE) --no-print-directory congestion-picture $(TAPS2_VARS) GROUTE=$(TAPS2_PROBE) REPORTS=$(TAPS2_PROBE) \
	  CONGESTION_PICTURE=$(TAPS2_PROBE)/placed_congestion.png

# DERIVATIVE OWN CHECKS
# The release's own checks on the derivative's layout, read with the layout stages left out so that no check can
# rebuild it. The benches and the RTL fault cases take the patched sources, and the worst paths the derivative's
# sign-off run.
TAPS2_SIGNOFF_RUN ?= build/signoff/$(TAPS2_DESIGN)
TAPS2_CHECK_VARS = $(TAPS2_VARS) GIVEN_LAYOUT=1 CHECK_DIR=$(TAPS2_BUILD)/checks_own SOURCE_ROOT=$(TAPS2_SOURCES) \
	SIGNOFF_RUN=$(TAPS2_SIGNOFF_RUN) XPROP_FAULT_PATCH=tests/cases/taps2/xprop_skid_count_without_reset.patch
