# RELEASE 1.6 RESPIN
# Release 1.4's one-tap RTL from synthesis to GDS on release 1.0's outline and pins, with spare cells placed after
# placement and before the clock trees. The top cell stays `padstow_ifr`, so the level runs release 1.0's stages
# with DESIGN unchanged and its own build folder, for example `make respin-place THREADS=8`.
RESPIN_NAME := padstow_ifr_respin
RESPIN_BUILD := build/$(RESPIN_NAME)
RESPIN_STAMPS := $(RESPIN_BUILD)/stamps
RESPIN_SOURCES := $(RESPIN_BUILD)/src
RESPIN_JSON := respin/design.json

# Release 1.1's patches, then release 1.4's, which must all apply without fuzz. The level has no patch of its own.
RESPIN_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch eco2/rtl.patch eco2/model.patch eco2/tb.patch

# LEVEL SETTINGS
# Read by every make, so that the own checks and the spare count see the same values, and hashed into the level's
# stamps beside the release's settings.
include flow/config_respin.mk
ifeq ($(BUILD),$(RESPIN_BUILD))
FLOW_SETTINGS += flow/config_respin.mk flow/respin.mk
endif

# The release's stages run again in a make of their own with the level's folder, files and values. The clock tree
# stage reads the layout with the spares in it.
RESPIN_VARS = BUILD=$(RESPIN_BUILD) DESIGN_JSON=$(RESPIN_JSON) SDC=flow/constraints/padstow_ifr.sdc \
	PIN_ORDER=flow/pins/padstow_ifr.pins LAYOUT_PICTURE=$(RESPIN_BUILD)/layout.png \
	FIXED_OUTLINE="$(RESPIN_FIXED_OUTLINE)" CHANNEL_A_HEIGHT=$(RESPIN_CHANNEL_A_HEIGHT) \
	START_UTILIZATION_MAX=$(RESPIN_START_UTILIZATION_MAX) SRAM_LEAD=$(RESPIN_SRAM_LEAD) CTS_FROM=$(RESPIN_BUILD)/spares \
	EARLY=build/signoff/$(RESPIN_NAME).early CONGESTION_PICTURE=$(RESPIN_BUILD)/congestion.png
RESPIN_TARGETS := synth floorplan place spares cts groute route final views check check-fails flow-gates equivalence \
	early congestion congestion-picture unit-slack sram-paths

.PHONY: respin-sources $(addprefix respin-,$(RESPIN_TARGETS))

$(RESPIN_STAMPS)/sources: FORCE
	@mkdir -p $(RESPIN_STAMPS)
	$(call content_stamp,sources,$$(find rtl model tb -type f | sort) $(RESPIN_PATCHES) $(RESPIN_JSON),"$(RESPIN_PATCHES)")

# SOURCES
# Release 1.0's RTL, model and bench with release 1.1's and release 1.4's patches. The RTL files are those of the
# level's design file, in its order, and every RTL file of the copy must be among them.
respin-sources: $(RESPIN_SOURCES)/files.txt
$(RESPIN_SOURCES)/files.txt: $(RESPIN_STAMPS)/sources
	rm -rf $(RESPIN_SOURCES)
	mkdir -p $(RESPIN_SOURCES)
	cp -r rtl model tb $(RESPIN_SOURCES)/
	@for patch in $(RESPIN_PATCHES); do \
	  patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(RESPIN_SOURCES) < $$patch \
	    || { echo "respin-sources: $$patch does not apply"; exit 1; }; \
	done
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(RESPIN_JSON) > $@.new
	@for file in $(RESPIN_SOURCES)/rtl/*.sv; do \
	  grep -qx "$$file" $@.new || { echo "respin-sources: $$file is not listed in $(RESPIN_JSON)"; exit 1; }; \
	done
	@for file in $$(cat $@.new); do \
	  test -f $$file || { echo "respin-sources: $$file is listed in $(RESPIN_JSON) but missing"; exit 1; }; \
	done
	@mv $@.new $@

# STAGES
$(addprefix respin-,$(RESPIN_TARGETS)): respin-%: respin-sources
	$(MAKE) --no-print-directory $* $(RESPIN_VARS)

# SPARE CELLS
# Release 1.4's clusters of nine cells with their tie cells on its 140 um grid, placed into the placed layout with
# every standing cell locked, and fixed, so that the clock tree and repair leave them where they are. They join no
# scan chain, since stitching is done, and no clock tree, since their clock pins are tied. The zones that take no
# cluster are given once, here, and the count per tile reads the same values.
RESPIN_SPARE_PITCH := 140
RESPIN_SPARE_MIN_CELLS := 100
RESPIN_SPARE_MIN_SPARES := 9
RESPIN_SPARE_KEEPOUT_MARGIN := 150
RESPIN_SPARE_TILES_ARGS = --pitch $(RESPIN_SPARE_PITCH) $(RESPIN_SPARE_PITCH) --min-cells $(RESPIN_SPARE_MIN_CELLS) \
	--min-spares $(RESPIN_SPARE_MIN_SPARES) --keepout-margin $(RESPIN_SPARE_KEEPOUT_MARGIN) \
	$(addprefix --zone ,$(RESPIN_SPARE_ZONES))
RESPIN_SPARE_MOUTHS = $(strip $(foreach zone,$(RESPIN_SPARE_ZONES),$(if $(findstring mouth=,$(zone)),$(zone))))
RESPIN_SPARE_VALUES = $(RESPIN_SPARE_PITCH) $(RESPIN_SPARE_MIN_CELLS) $(RESPIN_SPARE_KEEPOUT_MARGIN) \
	$(RESPIN_SPARE_ZONES)

ifeq ($(BUILD),$(RESPIN_BUILD))
$(STAMPS)/spares: FORCE
	$(call content_stamp,spares,$(PLACE)/$(DESIGN).odb flow/scripts/spares.tcl $(FLOW_SETTINGS),\
	  "$(THREADS) $(RESPIN_SPARE_VALUES)")

spares: $(BUILD)/spares/$(DESIGN).odb
$(BUILD)/spares/$(DESIGN).odb: $(PLACE)/$(DESIGN).odb $(STAMPS)/spares
	@mkdir -p $(BUILD)/spares
	DB=$(PLACE)/$(DESIGN).odb OUT=$(BUILD)/spares SPARE_PITCH_X=$(RESPIN_SPARE_PITCH) \
	  SPARE_PITCH_Y=$(RESPIN_SPARE_PITCH) SPARE_MIN_CELLS=$(RESPIN_SPARE_MIN_CELLS) \
	  SPARE_KEEPOUT_MARGIN=$(RESPIN_SPARE_KEEPOUT_MARGIN) SPARE_ZONES="$(RESPIN_SPARE_ZONES)" SPARE_CLIP_WINDOWS=1 \
	  SPARE_STATUS=FIRM $(call layout,flow/scripts/spares.tcl,$(BUILD)/spares/spares.log) > /dev/null \
	  || { tail -30 $(BUILD)/spares/spares.log; exit 1; }
	@grep -h "^spares:" $(BUILD)/spares/spares.log
endif

# SRAM CLOCK LEAD
# The lead derived from the kit's SRAM Liberty at both corners; it must equal the level's setting.
.PHONY: respin-sram-lead
respin-sram-lead:
	@mkdir -p $(RESPIN_BUILD)/reports
	python3 flow/scripts/sram_lead.py --period 7.27 --clock-slew $(RESPIN_SRAM_CLOCK_SLEW) --slow $(MACRO_SLOW_LIBS) \
	  --fast $(MACRO_FAST_LIBS) | tee $(RESPIN_BUILD)/reports/sram_lead.txt
	@grep -qx "lead $(RESPIN_SRAM_LEAD)" $(RESPIN_BUILD)/reports/sram_lead.txt \
	  || { echo "respin-sram-lead: FAIL the setting is $(RESPIN_SRAM_LEAD) ns"; exit 1; }

# PLACED CONGESTION
# A global route of the placed layout before the spares, with the release's layers and adjustments: the level's
# first global route, from which its channel mouths are taken. No stage reads it.
RESPIN_PROBE := $(RESPIN_BUILD)/place_probe

.PHONY: respin-place-congestion
respin-place-congestion: respin-place
	@rm -rf $(RESPIN_PROBE) && mkdir -p $(RESPIN_PROBE)
	DB=$(RESPIN_BUILD)/place/$(DESIGN).odb OUT=$(RESPIN_PROBE) \
	  $(call layout,flow/scripts/eco_groute.tcl,$(RESPIN_PROBE)/groute.log) > /dev/null \
	  || { tail -20 $(RESPIN_PROBE)/groute.log; exit 1; }
	mv $(RESPIN_PROBE)/groute.odb $(RESPIN_PROBE)/$(DESIGN).odb
	$(MAKE) --no-print-directory congestion-picture $(RESPIN_VARS) GROUTE=$(RESPIN_PROBE) REPORTS=$(RESPIN_PROBE) \
	  CONGESTION_PICTURE=$(RESPIN_PROBE)/placed_congestion.png

# The channel mouths of that route, as the level's settings give them.
.PHONY: respin-mouth-zones
respin-mouth-zones: respin-place-congestion
	python3 flow/scripts/mouth_zones.py --gcells $(RESPIN_PROBE)/gcells.txt --features $(RESPIN_PROBE)/features.txt \
	  --share $(RESPIN_MOUTH_SHARE) | tee $(RESPIN_PROBE)/mouth_zones.txt
	@for zone in $$(sed -n 's/^zones: //p' $(RESPIN_PROBE)/mouth_zones.txt); do \
	  echo " $(RESPIN_SPARE_ZONES) " | grep -q " $$zone " \
	    || { echo "respin-mouth-zones: FAIL $$zone is not among the level's zones"; exit 1; }; \
	done
