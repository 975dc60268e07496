# RELEASE 1.7 LEVELS
# The derivative's and the grade's fixed levels with the release 1.7 fixes, laid out again from synthesis by their
# starting level's stages and settings in the level's own folder, with spare cells placed after placement and before
# the clock trees as the respin places them. Each keeps its name, design file and sign-off configuration, for
# example `make taps2-eco2-place THREADS=8` or `make f150-eco2-final`. The sources stage is the ECO levels' own.
RELAYOUT_LEVELS := taps2_eco2 f150_eco2

# The derivative's die, core and channels A and B are release 1.2's, so that its SRAMs and pins land where release
# 1.2 has them; its own synthesis would share the column's height out differently.
taps2_eco2_STAGE_VARS = $(TAPS2_VARS) FIXED_OUTLINE="2028.68 1449.055 17.76 11.34 1992.96 1425.06" \
	CHANNEL_A_HEIGHT=438.48 CHANNEL_B_HEIGHT=94.50 FINAL_FROM=$(taps2_eco2_BUILD)/timing_eco
f150_eco2_STAGE_VARS = $(F150_VARS) FINAL_FROM=$(f150_eco2_BUILD)/timing_eco

# SPARE CELLS
# The release 1.4 clusters on their 140 um grid, placed with every standing cell locked and moved aside for them,
# and fixed. The derivative keeps the zones of its release 1.5 level; the grade's are drawn from its layout. Both
# let a cluster take the free corner of a window that touches a zone, as the respin does.
RELAYOUT_SPARE_PITCH := 140
RELAYOUT_SPARE_MIN_CELLS := 100
RELAYOUT_SPARE_KEEPOUT_MARGIN := 150
taps2_eco2_RELAYOUT_CLIP := 1
f150_eco2_RELAYOUT_CLIP := 1

RELAYOUT_BUILDS := $(foreach level,$(RELAYOUT_LEVELS),$($(level)_BUILD))
ifneq ($(filter $(BUILD),$(RELAYOUT_BUILDS)),)
RELAYOUT_LEVEL := $(firstword $(foreach level,$(RELAYOUT_LEVELS),$(if $(filter $(BUILD),$($(level)_BUILD)),$(level))))
FLOW_SETTINGS += flow/relayout.mk
RELAYOUT_SPARE_VALUES = $(RELAYOUT_SPARE_PITCH) $(RELAYOUT_SPARE_MIN_CELLS) $(RELAYOUT_SPARE_KEEPOUT_MARGIN) \
	$($(RELAYOUT_LEVEL)_RELAYOUT_CLIP) $($(RELAYOUT_LEVEL)_SPARE_ZONES)

$(STAMPS)/spares: FORCE
	$(call content_stamp,spares,$(PLACE)/$(DESIGN).odb flow/scripts/spares.tcl $(FLOW_SETTINGS),\
	  "$(THREADS) $(RELAYOUT_SPARE_VALUES) make-room firm")

spares: $(BUILD)/spares/$(DESIGN).odb
$(BUILD)/spares/$(DESIGN).odb: $(PLACE)/$(DESIGN).odb $(STAMPS)/spares
	@mkdir -p $(BUILD)/spares
	DB=$(PLACE)/$(DESIGN).odb OUT=$(BUILD)/spares SPARE_PITCH_X=$(RELAYOUT_SPARE_PITCH) \
	  SPARE_PITCH_Y=$(RELAYOUT_SPARE_PITCH) SPARE_MIN_CELLS=$(RELAYOUT_SPARE_MIN_CELLS) \
	  SPARE_KEEPOUT_MARGIN=$(RELAYOUT_SPARE_KEEPOUT_MARGIN) SPARE_ZONES="$($(RELAYOUT_LEVEL)_SPARE_ZONES)" \
	  SPARE_CLIP_WINDOWS=$($(RELAYOUT_LEVEL)_RELAYOUT_CLIP) SPARE_MAKE_ROOM=1 SPARE_STATUS=FIRM \
	  $(call layout,flow/scripts/spares.tcl,$(BUILD)/spares/spares.log) > /dev/null \
	  || { tail -30 $(BUILD)/spares/spares.log; exit 1; }
	@grep -h "^spares:" $(BUILD)/spares/spares.log

# TIMING ECO
# The routed layout repaired to a setup margin that covers what sign-off adds to the layout tool's timing, and the
# touched nets routed again. A level whose final stage reads it names it in its settings.
TIMING_ECO_SETUP_MARGIN := 0.5
$(STAMPS)/timing_eco: FORCE
	$(call content_stamp,timing_eco,$(ROUTE)/$(DESIGN).odb flow/scripts/timing_eco.tcl flow/scripts/eco_layers.tcl \
	  $(BACKEND_SETTINGS),"$(THREADS) $(TIMING_ECO_SETUP_MARGIN)")

timing-eco: $(BUILD)/timing_eco/$(DESIGN).odb
$(BUILD)/timing_eco/$(DESIGN).odb: $(ROUTE)/$(DESIGN).odb $(STAMPS)/timing_eco
	@mkdir -p $(BUILD)/timing_eco
	DB=$(ROUTE)/$(DESIGN).odb OUT=$(BUILD)/timing_eco TIMING_ECO_SETUP_MARGIN=$(TIMING_ECO_SETUP_MARGIN) \
	  $(call layout,flow/scripts/timing_eco.tcl,$(BUILD)/timing_eco/timing_eco.log) > /dev/null \
	  || { tail -30 $(BUILD)/timing_eco/timing_eco.log; exit 1; }
	@grep -h "^timing_eco:" $(BUILD)/timing_eco/timing_eco.log
endif

# STAGES AND CHECKS
# Layout stages run in a make of the starting level's settings with the level's folder, design file and
# configuration. The checks of a finished layout are the ECO levels' own that have no layout stage behind them,
# which read the same folders: the own checks, the spare count and the worst paths. The final netlist's proof
# against the patched RTL is the release's own proof on the level's final netlist, since the ECO levels' proof
# would rebuild that netlist by their ECO stages in the same folder.
RELAYOUT_STAGES := synth floorplan place spares cts groute route timing-eco final views check check-fails flow-gates \
	equivalence early congestion congestion-picture
RELAYOUT_CHECKS := own-checks same-pins spare-tiles spare-tiles-fault worst-paths

define relayout_level
$(1)_LAYOUT_VARS = $$($(1)_STAGE_VARS) BUILD=$$($(1)_BUILD) DESIGN_JSON=$(1)/design.json \
	LAYOUT_PICTURE=$$($(1)_BUILD)/layout.png EARLY=build/signoff/$$($(1)_NAME).early \
	SIGNOFF_CONFIG=signoff/$$($(1)_NAME).toml CONGESTION_PICTURE=$$($(1)_BUILD)/congestion.png \
	CTS_FROM=$$($(1)_BUILD)/spares
$(1)_CHECK_LEVEL = ECO2_LEVEL=$(1) DESIGN_JSON=$(1)/design.json $$($(1)_VARS)

.PHONY: $(2)-sources $(addprefix $(2)-,$(RELAYOUT_STAGES) $(RELAYOUT_CHECKS)) $(2)-final-equivalence \
	$(2)-fresh-groute $(2)-sram-reset-race $(2)-picture
$(2)-sources:
	$$(MAKE) --no-print-directory eco2-level-sources $$($(1)_CHECK_LEVEL)

$(addprefix $(2)-,$(RELAYOUT_STAGES)): $(2)-%: $(2)-sources
	$$(MAKE) --no-print-directory $$* $$($(1)_LAYOUT_VARS)

$(addprefix $(2)-,$(RELAYOUT_CHECKS)): $(2)-%:
	$$(MAKE) --no-print-directory eco2-level-$$* $$($(1)_CHECK_LEVEL)

$(2)-final-equivalence:
	@test -f $$($(1)_BUILD)/final/$$($(1)_DESIGN).v || { echo "$$@: the final netlist is missing"; exit 1; }
	$$(MAKE) --no-print-directory equivalence $$($(1)_STAGE_VARS) BUILD=$$($(1)_BUILD) DESIGN_JSON=$(1)/design.json \
	  GIVEN_LAYOUT=1 EQUIV_NETLIST=$$($(1)_BUILD)/final/$$($(1)_DESIGN).v EQUIV_NEEDS= \
	  EQUIV_DIR=$$(realpath $$($(1)_BUILD))/equiv_final

# The SRAM pin reset against the core reset on the final layout.
$(2)-sram-reset-race:
	$$(MAKE) --no-print-directory check-sram-reset-race GIVEN_LAYOUT=1 BUILD=$$($(1)_BUILD) DESIGN=$$($(1)_DESIGN) \
	  FINAL_DEF=$$($(1)_BUILD)/final/$$($(1)_DESIGN).def CHECK_DIR=$$($(1)_BUILD)/checks_own

# The final layout routed globally afresh, as the respin's check routes it.
$(2)-fresh-groute:
	$$(MAKE) --no-print-directory respin-fresh-groute RESPIN_BUILD=$$($(1)_BUILD) DESIGN=$$($(1)_DESIGN) \
	  RESPIN_FRESH=$$($(1)_BUILD)/reports/fresh_groute THREADS=$$(THREADS)

# The spare cells marked over the pale layout, at the released picture's width.
$(2)-picture: $(2)-final
	$$(MAKE) --no-print-directory doc/layout_$(1).png

ifndef ECO2_LEVEL
doc/layout_$(1).png: $$($(1)_BUILD)/final/$$($(1)_DESIGN).gds $$($(1)_BUILD)/spares/spares.txt flow/scripts/eco_picture.py
	$$(GDS_PYTHON) flow/scripts/eco_picture.py --gds $$< --layers $$(LAYER_PROPERTIES) \
	  --spares $$($(1)_BUILD)/spares/spares.txt --out $$@ --width $$(PICTURE_WIDTH)
endif
endef
$(eval $(call relayout_level,taps2_eco2,taps2-eco2))
$(eval $(call relayout_level,f150_eco2,f150-eco2))
