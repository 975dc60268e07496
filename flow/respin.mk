# RELEASE 1.6 RESPIN
# Release 1.4's one-tap RTL from synthesis to GDS on release 1.0's outline and pins, with spare cells placed after
# placement and before the clock trees. The top cell stays `padstow_ifr`, so the level runs release 1.0's stages
# with DESIGN unchanged and its own build folder, for example `make respin-place THREADS=8`.
RESPIN_NAME := padstow_ifr_respin
RESPIN_BUILD := build/$(RESPIN_NAME)
RESPIN_STAMPS := $(RESPIN_BUILD)/stamps
RESPIN_SOURCES := $(RESPIN_BUILD)/src
RESPIN_JSON := respin/design.json

# Release 1.1's patches, then release 1.4's, then the level's own of release 1.7, which must all apply without fuzz.
RESPIN_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch eco2/rtl.patch eco2/model.patch eco2/tb.patch \
	$(wildcard respin/rtl-1.7.patch respin/model-1.7.patch respin/tb-1.7.patch)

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
	EARLY=build/signoff/$(RESPIN_NAME).early SIGNOFF_CONFIG=signoff/$(RESPIN_NAME).toml \
	CONGESTION_PICTURE=$(RESPIN_BUILD)/congestion.png
RESPIN_TARGETS := synth floorplan place spares cts groute route final views check check-fails flow-gates equivalence \
	early congestion congestion-picture unit-slack sram-paths

.PHONY: respin-sources $(addprefix respin-,$(RESPIN_TARGETS))

$(RESPIN_STAMPS)/sources: FORCE
	@mkdir -p $(RESPIN_STAMPS)
	$(call content_stamp,sources,$$(find rtl model tb -type f | sort) $(RESPIN_PATCHES) $(RESPIN_JSON),"$(RESPIN_PATCHES)")

# SOURCES
# Release 1.0's RTL, model and bench with release 1.1's, release 1.4's and the level's patches. The RTL files are
# those of the level's design file, in its order, and every RTL file of the copy must be among them.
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
	  "$(THREADS) $(RESPIN_SPARE_VALUES) make-room firm")

spares: $(BUILD)/spares/$(DESIGN).odb
$(BUILD)/spares/$(DESIGN).odb: $(PLACE)/$(DESIGN).odb $(STAMPS)/spares
	@mkdir -p $(BUILD)/spares
	DB=$(PLACE)/$(DESIGN).odb OUT=$(BUILD)/spares SPARE_PITCH_X=$(RESPIN_SPARE_PITCH) \
	  SPARE_PITCH_Y=$(RESPIN_SPARE_PITCH) SPARE_MIN_CELLS=$(RESPIN_SPARE_MIN_CELLS) \
	  SPARE_KEEPOUT_MARGIN=$(RESPIN_SPARE_KEEPOUT_MARGIN) SPARE_ZONES="$(RESPIN_SPARE_ZONES)" SPARE_CLIP_WINDOWS=1 \
	  SPARE_MAKE_ROOM=1 SPARE_STATUS=FIRM $(call layout,flow/scripts/spares.tcl,$(BUILD)/spares/spares.log) > /dev/null \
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

# PICTURE
# The spare cells marked over the pale layout, at the released picture's width.
RESPIN_PICTURE := doc/layout_respin.png
.PHONY: respin-picture
respin-picture: $(RESPIN_PICTURE)
$(RESPIN_PICTURE): $(RESPIN_BUILD)/final/$(DESIGN).gds $(RESPIN_BUILD)/spares/spares.txt flow/scripts/eco_picture.py
	$(GDS_PYTHON) flow/scripts/eco_picture.py --gds $< --layers $(LAYER_PROPERTIES) \
	  --spares $(RESPIN_BUILD)/spares/spares.txt --out $@ --width $(PICTURE_WIDTH)

# A setting that differs from the derivation must fail it.
.PHONY: respin-sram-lead-fault
respin-sram-lead-fault:
	! $(MAKE) --no-print-directory respin-sram-lead RESPIN_SRAM_LEAD=0.45 > $(RESPIN_BUILD)/reports/sram_lead_fault.log 2>&1
	grep "respin-sram-lead: FAIL the setting is 0.45 ns" $(RESPIN_BUILD)/reports/sram_lead_fault.log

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

# The same route read at 90% gives other zones, which must fail the comparison.
.PHONY: respin-mouth-zones-fault
respin-mouth-zones-fault:
	! $(MAKE) --no-print-directory respin-mouth-zones RESPIN_MOUTH_SHARE=0.90 THREADS=$(THREADS) \
	  > $(RESPIN_BUILD)/cases/mouth_zones.log 2>&1
	grep "respin-mouth-zones: FAIL" $(RESPIN_BUILD)/cases/mouth_zones.log

# FRESH GLOBAL ROUTE
# The final layout routed globally afresh with the ECO figures stage's scripts, its router table and the demand of
# each gcell edge from the route guides. It fails on an edge over capacity; the edges and the nets on them are listed.
RESPIN_FRESH := $(RESPIN_BUILD)/reports/fresh_groute

.PHONY: respin-fresh-groute
respin-fresh-groute:
	@test -f $(RESPIN_BUILD)/final/$(DESIGN).odb || { echo "respin-fresh-groute: the final layout is missing"; exit 1; }
	@rm -rf $(RESPIN_FRESH) && mkdir -p $(RESPIN_FRESH)
	DB=$(RESPIN_BUILD)/final/$(DESIGN).odb OUT=$(RESPIN_FRESH) \
	  $(call layout,flow/scripts/eco_groute.tcl,$(RESPIN_FRESH)/groute.log) > /dev/null \
	  || { tail -20 $(RESPIN_FRESH)/groute.log; exit 1; }
	DB=$(RESPIN_FRESH)/groute.odb OUT=$(RESPIN_FRESH) \
	  $(call layout,flow/scripts/congestion.tcl,$(RESPIN_FRESH)/congestion.log) > /dev/null \
	  || { tail -20 $(RESPIN_FRESH)/congestion.log; exit 1; }
	python3 flow/scripts/congestion.py --log $(RESPIN_FRESH)/congestion.log --gcells $(RESPIN_FRESH)/gcells.txt \
	  --features $(RESPIN_FRESH)/features.txt --out $(RESPIN_FRESH)/congestion.rpt > /dev/null
	@python3 flow/scripts/edges_over.py --gcells $(RESPIN_FRESH)/gcells.txt > $(RESPIN_FRESH)/edges_over.txt \
	  || { sed -n 's/^edges_over: \(\S*\) gcell (\([0-9]*\),\([0-9]*\)).*/\1 \2 \3/p' $(RESPIN_FRESH)/edges_over.txt \
	         > $(RESPIN_FRESH)/edges.txt; \
	       DB=$(RESPIN_FRESH)/groute.odb EDGES=$(RESPIN_FRESH)/edges.txt OUT=$(RESPIN_FRESH)/edge_nets.txt \
	         $(call layout,flow/scripts/edge_nets.tcl,$(RESPIN_FRESH)/edge_nets.log) > /dev/null \
	         || { tail -5 $(RESPIN_FRESH)/edge_nets.log; exit 1; }; \
	       python3 flow/scripts/edges_over.py --gcells $(RESPIN_FRESH)/gcells.txt --nets $(RESPIN_FRESH)/edge_nets.txt \
	         | tee $(RESPIN_FRESH)/edges_over.txt; exit 1; }
	@cat $(RESPIN_FRESH)/edges_over.txt

# The same route of release 1.4's ECO on release 1.1, whose channel mouth is over capacity, must fail and list
# the nets on its edges.
.PHONY: respin-fresh-groute-fault
respin-fresh-groute-fault:
	! $(MAKE) --no-print-directory respin-fresh-groute RESPIN_BUILD=$(eco2_BUILD) \
	  RESPIN_FRESH=$(RESPIN_BUILD)/cases/fresh_groute THREADS=$(THREADS) > $(RESPIN_BUILD)/cases/fresh_groute.log 2>&1
	grep -q "^edges_over: FAIL" $(RESPIN_BUILD)/cases/fresh_groute/edges_over.txt
	grep -m3 "nets " $(RESPIN_BUILD)/cases/fresh_groute/edges_over.txt

# OWN CHECKS
# Release 1.0's own checks on the level's finished layout, read with the layout stages left out so that no check
# can rebuild it, with the level's netlists and sources. The xprop fault case is the derivative's, which is written
# against release 1.1's playout unit that the level also carries.
RESPIN_SIGNOFF_RUN ?= build/signoff/$(RESPIN_NAME)
RESPIN_CHECK_VARS = $(RESPIN_VARS) GIVEN_LAYOUT=1 CHECK_DIR=$(RESPIN_BUILD)/checks_own SOURCE_ROOT=$(RESPIN_SOURCES) \
	SYNTH_NETLIST=$(RESPIN_BUILD)/synth/$(DESIGN).v FINAL_NETLIST=$(RESPIN_BUILD)/final/$(DESIGN).v \
	FINAL_DEF=$(RESPIN_BUILD)/final/$(DESIGN).def FINAL_SPEF=$(RESPIN_BUILD)/final/$(DESIGN).spef \
	SIGNOFF_RUN=$(RESPIN_SIGNOFF_RUN) XPROP_FAULT_PATCH=tests/cases/taps2/xprop_skid_count_without_reset.patch
RESPIN_OWN_CHECKS := check check-final checks clock-arrival check-xprop check-xprop-netlist check-latency \
	check-passthrough check-loop check-scan-shift check-scan-mode check-views readback worst-paths congestion \
	check-sram-reset-race
RESPIN_OWN_CHECK_FAULTS := check-fails checks-fail clock-arrival-fault check-xprop-fault check-xprop-netlist-fault \
	check-latency-fault check-passthrough-fault check-loop-fault check-scan-shift-fault check-scan-mode-fault \
	check-snapshot-fault check-views-fault readback-fault worst-paths-fault congestion-fault check-sram-reset-race-fault

.PHONY: own-checks-respin own-check-faults-respin respin-same-pins respin-same-pins-fault respin-lef-differences \
	respin-spare-tiles respin-spare-tiles-fault respin-utilization-fault
own-checks-respin:
	@status=0; \
	$(MAKE) --no-print-directory -k $(RESPIN_OWN_CHECKS) $(RESPIN_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory -k respin-same-pins respin-lef-differences respin-spare-tiles respin-sram-lead \
	  respin-fresh-groute THREADS=$(THREADS) || status=1; \
	exit $$status

own-check-faults-respin:
	@status=0; \
	$(MAKE) --no-print-directory -k $(RESPIN_OWN_CHECK_FAULTS) $(RESPIN_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory -k respin-same-pins-fault respin-spare-tiles-fault respin-utilization-fault \
	  respin-fresh-groute-fault respin-sram-lead-fault respin-mouth-zones-fault THREADS=$(THREADS) || status=1; \
	exit $$status

# PINS AND ABSTRACT AGAINST RELEASE 1.0
# Every pin of the level's abstract where release 1.0's abstract has it, and what else differs between the two:
# only the pins' antenna figures and the obstructions may. The fault case moves one pin of a copy.
RESPIN_LEF := $(RESPIN_BUILD)/views/$(DESIGN).lef
RESPIN_RELEASED_LEF := build/$(DESIGN)/views/$(DESIGN).lef

respin-same-pins:
	python3 tests/views/same_pins.py --lef $(RESPIN_LEF) --released $(RESPIN_RELEASED_LEF)

respin-lef-differences:
	@mkdir -p $(RESPIN_BUILD)/reports
	python3 tests/views/lef_differences.py --lef $(RESPIN_LEF) --released $(RESPIN_RELEASED_LEF) \
	  | tee $(RESPIN_BUILD)/reports/lef_differences.txt

respin-same-pins-fault:
	@mkdir -p $(RESPIN_BUILD)/cases
	sed -f tests/cases/f150/moved_pin.sed $(RESPIN_LEF) > $(RESPIN_BUILD)/cases/moved_pin.lef
	! cmp -s $(RESPIN_LEF) $(RESPIN_BUILD)/cases/moved_pin.lef
	! python3 tests/views/same_pins.py --lef $(RESPIN_BUILD)/cases/moved_pin.lef --released $(RESPIN_RELEASED_LEF)
	! python3 tests/views/lef_differences.py --lef $(RESPIN_BUILD)/cases/moved_pin.lef --released $(RESPIN_RELEASED_LEF)

# The layout check refuses a floorplan over a starting utilization below the level's.
respin-utilization-fault:
	@mkdir -p $(RESPIN_BUILD)/cases
	! CHECK_STAGE=floorplan DEF=$(RESPIN_BUILD)/floorplan/$(DESIGN).def \
	  SYNCHRONIZERS=$(RESPIN_BUILD)/synth/synchronizers.txt START_UTILIZATION_MAX=50 \
	  FIXED_OUTLINE="$(RESPIN_FIXED_OUTLINE)" DESIGN=$(DESIGN) $(OPENROAD) $(CHECK_LAYOUT_SCRIPT) \
	  > $(RESPIN_BUILD)/cases/utilization.log 2>&1
	grep "utilization" $(RESPIN_BUILD)/cases/utilization.log

# SPARES PER TILE
# Spares in every tile that holds logic outside the zones, read from the final DEF. Release 1.0's layout, which has
# none, must fail the count on a tile, and so must the final layout with one cluster moved into each mouth in turn.
respin-spare-tiles:
	@mkdir -p $(RESPIN_BUILD)/reports
	python3 flow/scripts/spare_tiles.py --def $(RESPIN_BUILD)/final/$(DESIGN).def $(RESPIN_SPARE_TILES_ARGS) \
	  > $(RESPIN_BUILD)/reports/spare_tiles.txt || { grep FAIL $(RESPIN_BUILD)/reports/spare_tiles.txt; exit 1; }
	@tail -1 $(RESPIN_BUILD)/reports/spare_tiles.txt

respin-spare-tiles-fault:
	@mkdir -p $(RESPIN_BUILD)/cases
	@if python3 flow/scripts/spare_tiles.py --def build/$(DESIGN)/final/$(DESIGN).def $(RESPIN_SPARE_TILES_ARGS) \
	    > $(RESPIN_BUILD)/cases/spare_tiles.txt; then \
	  echo "respin-spare-tiles-fault: release 1.0's layout passed the spare count"; exit 1; \
	fi
	@grep -q "^FAIL tile" $(RESPIN_BUILD)/cases/spare_tiles.txt \
	  || { tail -3 $(RESPIN_BUILD)/cases/spare_tiles.txt; echo "respin-spare-tiles-fault: failed for another reason"; exit 1; }
	@echo "respin-spare-tiles-fault: release 1.0's layout fails as it should"; tail -1 $(RESPIN_BUILD)/cases/spare_tiles.txt
	@for zone in $(RESPIN_SPARE_MOUTHS); do \
	  name=$${zone%%=*}; \
	  python3 tests/cases/spare_tiles/move_cluster.py --def $(RESPIN_BUILD)/final/$(DESIGN).def --zone $$zone \
	    --out $(RESPIN_BUILD)/cases/spare_in_$$name.def || exit 1; \
	  if python3 flow/scripts/spare_tiles.py --def $(RESPIN_BUILD)/cases/spare_in_$$name.def $(RESPIN_SPARE_TILES_ARGS) \
	      > $(RESPIN_BUILD)/cases/spare_in_$$name.txt; then \
	    echo "respin-spare-tiles-fault: a cluster in the $$name passed"; exit 1; \
	  fi; \
	  grep -q "lies in the $$(echo $$name | tr - ' ')" $(RESPIN_BUILD)/cases/spare_in_$$name.txt \
	    || { tail -3 $(RESPIN_BUILD)/cases/spare_in_$$name.txt; \
	         echo "respin-spare-tiles-fault: the case of the $$name failed for another reason"; exit 1; }; \
	  echo "respin-spare-tiles-fault: a cluster in the $$name fails as it should"; \
	done
