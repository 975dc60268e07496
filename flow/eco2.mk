# RELEASE 1.4 LEVELS
# The time-base load and table-swap fixes, each as a functional ECO on the final layout of the level before it.
# Release 1.1's stages run again in a make of their own with the level's names, sources and settings, for example
# `make eco2-route THREADS=6` or `make f150-eco2-final`. `make eco2` and `make f150-eco2` build the GDS, the views
# and the figures.

# Release 1.1 with the fixes, on release 1.1's layout
eco2_DESIGN := padstow_ifr
eco2_START := build/padstow_ifr_eco1/final
eco2_BEFORE := eco/rtl.patch eco/model.patch eco/tb.patch
eco2_VARS = DESIGN=padstow_ifr SDC=flow/constraints/padstow_ifr.sdc

# The grade with the fixes, on the grade's layout
f150_eco2_DESIGN := padstow_ifr_f150
f150_eco2_START := build/padstow_ifr_f150/final
f150_eco2_BEFORE := eco/rtl.patch eco/model.patch eco/tb.patch f150/rtl.patch f150/model.patch f150/tb.patch
f150_eco2_VARS = DESIGN=padstow_ifr_f150 SDC=flow/constraints/padstow_ifr_f150.sdc PIN_ORDER=flow/pins/padstow_ifr.pins \
	FIXED_OUTLINE="$(F150_FIXED_OUTLINE)" CHANNEL_A_HEIGHT=$(F150_CHANNEL_A_HEIGHT) \
	START_UTILIZATION_MAX=$(F150_START_UTILIZATION_MAX)

# RELEASE 1.5 LEVEL
# The two-tap derivative with the fixes, on release 1.2's layout. Its stages take the derivative's settings, which
# make reads whenever DESIGN names the derivative.
taps2_eco2_DESIGN := padstow_ifr_taps2
taps2_eco2_START := build/padstow_ifr_taps2/final
taps2_eco2_BEFORE := eco/rtl.patch eco/model.patch eco/tb.patch taps2/rtl.patch taps2/model.patch taps2/tb.patch
taps2_eco2_COUNT_PATCH_LOADS := 1
taps2_eco2_SPARE_CLIP_WINDOWS := 1

# Zones that take no spare cluster, in um: the part of the playout SRAM's keep-out west of the macro with a margin
# of 150 um and the corridor half a pin pitch beyond the outer monitor bus pins, as the release 1.4 levels draw
# them, and the west mouths of channels A, B and C, each the run of 4 x 4 gcell windows over 90% used in a fresh
# global route of release 1.2's layout that touches the mouth, grown by one gcell (run groute-eco2). A place in
# two zones counts in the first.
taps2_eco2_SPARE_ZONES := channel-A-mouth=1137.6,777.6,1260.0,979.2 channel-B-mouth=1281.6,511.2,1404.0,626.4 \
	channel-C-mouth=1231.2,223.2,1324.8,352.8 keep-out-west-of-the-playout-SRAM=1052.24,602.8,1226.24,1041.14 \
	pass-through-corridor=240.0,11.34,608.64,1436.4
taps2_eco2_VARS = DESIGN=padstow_ifr_taps2 SDC=flow/constraints/padstow_ifr.sdc PIN_ORDER=flow/pins/padstow_ifr.pins \
	TABLE_RAMS=4 REGISTER_REGIONS="tap_sum output_register"

# Each level's own patches lie in the folder of its name, beside its design file.
ECO2_LEVELS := eco2 f150_eco2 taps2_eco2
$(foreach level,$(ECO2_LEVELS),$(eval $(level)_BUILD := build/$($(level)_DESIGN)_eco2))
$(foreach level,$(ECO2_LEVELS),$(eval $(level)_NAME := $($(level)_DESIGN)_eco2))

ECO2_TARGETS := sources synth patch apply spares route final views figures equivalence synth-equivalence scan \
	own-checks same-pins spare-tiles spare-tiles-fault worst-paths except picture

define eco2_level
.PHONY: $(2) $(addprefix $(2)-,$(ECO2_TARGETS))
$(addprefix $(2)-,$(ECO2_TARGETS)): $(2)-%:
	$$(MAKE) --no-print-directory eco2-level-$$* ECO2_LEVEL=$(1) DESIGN_JSON=$(1)/design.json $$($(1)_VARS)

$(2):
	$$(MAKE) --no-print-directory eco2-level-views eco2-level-figures ECO2_LEVEL=$(1) DESIGN_JSON=$(1)/design.json \
	  $$($(1)_VARS)
endef
# The grade's and the derivative's levels were ECOs on their starting layouts up to release 1.6. From release 1.7
# they are laid out again from synthesis (flow/relayout.mk), which takes their sources stage from here, and their
# ECO stages are not built.
$(eval $(call eco2_level,eco2,eco2))

ifdef ECO2_LEVEL
ECO2_BUILD := $($(ECO2_LEVEL)_BUILD)
ECO2_STAMPS := $(ECO2_BUILD)/stamps
ECO2_SOURCES := $(ECO2_BUILD)/src
ECO2_SYNTH := $(ECO2_BUILD)/synth
ECO2_PATCH := $(ECO2_BUILD)/patch
ECO2_APPLY := $(ECO2_BUILD)/apply
ECO2_SPARES := $(ECO2_BUILD)/spares
ECO2_ROUTE := $(ECO2_BUILD)/route
ECO2_FINAL := $(ECO2_BUILD)/final
ECO2_REPORTS := $(ECO2_BUILD)/reports

# The layout that the level starts from is named by its full path, which no rule makes, so that no stage here can
# rebuild it.
ECO2_START := $(abspath $($(ECO2_LEVEL)_START))
ECO2_BEFORE := $($(ECO2_LEVEL)_BEFORE)
# A level laid out again at release 1.7 adds that release's patches after its own.
ECO2_PATCHES := $(ECO2_LEVEL)/rtl.patch $(ECO2_LEVEL)/model.patch $(ECO2_LEVEL)/tb.patch \
	$(wildcard $(addprefix $(ECO2_LEVEL)/,rtl-1.7.patch model-1.7.patch tb-1.7.patch))

# Cells and nets that the patch adds are named apart from those of release 1.1's ECO, which release 1.1's
# layout holds.
ECO2_PREFIX := eco2_

# Whether the places of new cells count the patch's own loads on a standing net (see the apply script). Release
# 1.4's levels were built without, and keep that so that they rebuild to their recorded layouts.
ECO2_COUNT_PATCH_LOADS := $(if $($(ECO2_LEVEL)_COUNT_PATCH_LOADS),1,0)

# SPARE CELLS
# Tile pitch in um, the logic cells that make a tile need spares, the spares of one cluster, and the margin in um
# round the keep-out west of the playout SRAM. The placement and the count per tile both read them.
SPARE_PITCH := 140
SPARE_MIN_CELLS := 100
SPARE_MIN_SPARES := 9
SPARE_KEEPOUT_MARGIN := 150

# A level that names its zones gives them to both the spare stage and the count per tile; the others draw the
# playout SRAM's keep-out and the corridor from their layout.
# A level may also let a cluster take the free corner of a window that touches a zone (see the spare script).
SPARE_CLIP_WINDOWS := $(if $($(ECO2_LEVEL)_SPARE_CLIP_WINDOWS),1,0)

ifneq ($($(ECO2_LEVEL)_SPARE_ZONES),)
SPARE_ZONES := $($(ECO2_LEVEL)_SPARE_ZONES)
endif
# The channel mouths among the zones, which the count per tile's fault case fills in turn.
SPARE_MOUTHS = $(strip $(foreach zone,$(SPARE_ZONES),$(if $(findstring mouth=,$(zone)),$(zone))))
SPARE_TILES_ARGS = --pitch $(SPARE_PITCH) $(SPARE_PITCH) --min-cells $(SPARE_MIN_CELLS) \
	--min-spares $(SPARE_MIN_SPARES) --keepout-margin $(SPARE_KEEPOUT_MARGIN) $(addprefix --zone ,$(SPARE_ZONES))

ECO2_SETTINGS = $(FLOW_SETTINGS) flow/eco2.mk flow/scripts/read_libraries.tcl flow/scripts/open_layout.tcl \
	flow/scripts/free_scan_enable.tcl flow/scripts/report.tcl

# The own checks read the level's finished layout with the layout stages left out.
ECO2_CHECK_VARS = BUILD=$(ECO2_BUILD) GIVEN_LAYOUT=1 CHECK_DIR=$(ECO2_BUILD)/checks_own SOURCE_ROOT=$(ECO2_SOURCES) \
	SYNTH_NETLIST=$(ECO2_SYNTH)/$(DESIGN).v FINAL_NETLIST=$(ECO2_FINAL)/$(DESIGN).v \
	FINAL_DEF=$(ECO2_FINAL)/$(DESIGN).def FINAL_SPEF=$(ECO2_FINAL)/$(DESIGN).spef

.PHONY: $(addprefix eco2-level-,$(ECO2_TARGETS))

define level_stamp
	@mkdir -p $(ECO2_STAMPS)
	$(call content_stamp,$(1),$(2),$(3))
endef

$(ECO2_STAMPS)/sources: FORCE
	$(call level_stamp,sources,$$(find rtl model tb -type f | sort) $(ECO2_BEFORE) $(wildcard $(ECO2_PATCHES)) \
	  $(DESIGN_JSON),"$(ECO2_BEFORE) $(ECO2_PATCHES)")

$(ECO2_STAMPS)/synth: $(ECO2_SOURCES)/files.txt FORCE
	$(call level_stamp,synth,$$(cat $(ECO2_SOURCES)/files.txt) $(SYNTH_SCRIPT) $(FLOW_SETTINGS),"$(DESIGN)")

$(ECO2_STAMPS)/patch: $(ECO2_SYNTH)/$(DESIGN).v FORCE
	$(call level_stamp,patch,$< $(ECO2_START)/$(DESIGN).v flow/scripts/eco_patch.py $(SLOW_LIB),\
	  "$(ECO_SOLVER) $(ECO2_PREFIX)")

$(ECO2_STAMPS)/apply: $(ECO2_PATCH)/patch.tcl FORCE
	$(call level_stamp,apply,$< $(ECO2_SYNTH)/synchronizers.txt $(ECO2_START)/$(DESIGN).odb \
	  flow/scripts/eco_apply.tcl $(ECO2_SETTINGS),"$(THREADS) $(ECO2_PREFIX) $(ECO2_COUNT_PATCH_LOADS)")

# The spare-cell script reads its settings from the environment, and every SPARE_ variable is hashed in.
SPARES_SCRIPT := flow/scripts/spares.tcl
SPARES_VALUES = $(foreach name,$(sort $(filter SPARE_%,$(.VARIABLES))),$(name)=$($(name)))
$(ECO2_STAMPS)/spares: $(ECO2_APPLY)/$(DESIGN).odb FORCE
	$(call level_stamp,spares,$< $(ECO2_APPLY)/new_cells.txt $(ECO2_APPLY)/touched.txt $(wildcard $(SPARES_SCRIPT)) \
	  $(ECO2_SETTINGS),"$(THREADS) $(SPARES_VALUES)")

$(ECO2_STAMPS)/route: $(ECO2_SPARES)/$(DESIGN).odb FORCE
	$(call level_stamp,route,$< $(ECO2_SPARES)/new_cells.txt $(ECO2_SPARES)/touched.txt \
	  flow/scripts/eco_route.tcl flow/scripts/eco_layers.tcl $(ECO2_SETTINGS),"$(THREADS)")

$(ECO2_STAMPS)/final: $(ECO2_ROUTE)/$(DESIGN).odb FORCE
	$(call level_stamp,final,$< flow/scripts/finish.tcl $(ECO2_SETTINGS),"$(THREADS)")

# SOURCES
# Release 1.0's RTL, model and bench with the patches of the levels before, which must apply, then the level's
# own, of which a missing or empty one is skipped. The RTL files are those of the level's design file, in its
# order, and every RTL file of the copy must be among them.
eco2-level-sources: $(ECO2_SOURCES)/files.txt
$(ECO2_SOURCES)/files.txt: $(ECO2_STAMPS)/sources
	rm -rf $(ECO2_SOURCES)
	mkdir -p $(ECO2_SOURCES)
	cp -r rtl model tb $(ECO2_SOURCES)/
	@for patch in $(ECO2_BEFORE); do \
	  patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO2_SOURCES) < $$patch \
	    || { echo "$(ECO2_LEVEL)-sources: $$patch does not apply"; exit 1; }; \
	done
	@for patch in $(ECO2_PATCHES); do \
	  if [ -s $$patch ]; then \
	    patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO2_SOURCES) < $$patch \
	      || { echo "$(ECO2_LEVEL)-sources: $$patch does not apply"; exit 1; }; \
	  else \
	    echo "$(ECO2_LEVEL)-sources: $$patch is missing or empty, not applied"; \
	  fi; \
	done
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) > $@.new
	@for file in $(ECO2_SOURCES)/rtl/*.sv; do \
	  grep -qx "$$file" $@.new || { echo "$(ECO2_LEVEL)-sources: $$file is not listed in $(DESIGN_JSON)"; exit 1; }; \
	done
	@for file in $$(cat $@.new); do \
	  test -f $$file || { echo "$(ECO2_LEVEL)-sources: $$file is listed in $(DESIGN_JSON) but missing"; exit 1; }; \
	done
	@mv $@.new $@

# SYNTHESIS
# The patched RTL with the script and settings of the level that the layout comes from.
eco2-level-synth: $(ECO2_SYNTH)/$(DESIGN).v
$(ECO2_SYNTH)/$(DESIGN).v $(ECO2_SYNTH)/synchronizers.txt &: $(ECO2_STAMPS)/synth
	@mkdir -p $(ECO2_SYNTH)
	$(call synthesize,$(ECO2_SYNTH),$$(cat $(ECO2_SOURCES)/files.txt)) > $(ECO2_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(ECO2_SYNTH)/synth.log; exit 1; }
	@$(call synthesis_summary,$(ECO2_SYNTH)/synth.log)

# PATCH
# The changed cones between the starting layout's netlist and the patched synthesis, by register name.
eco2-level-patch: $(ECO2_PATCH)/patch.tcl
$(ECO2_PATCH)/patch.tcl: $(ECO2_STAMPS)/patch
	@mkdir -p $(ECO2_PATCH)
	python3 flow/scripts/eco_patch.py --old $(ECO2_START)/$(DESIGN).v --new $(ECO2_SYNTH)/$(DESIGN).v \
	  --keep "scan_out*" --prefix $(ECO2_PREFIX) --liberty $(SLOW_LIB) $(foreach lib,$(MACRO_SLOW_LIBS),--liberty $(lib)) \
	  --solver "$(ECO_SOLVER)" --solver-seconds $(ECO_SOLVER_SECONDS) --threads $(THREADS) --out $@ \
	  --summary $(ECO2_PATCH)/summary.txt > $(ECO2_PATCH)/patch.log || { tail -20 $(ECO2_PATCH)/patch.log; exit 1; }
	@grep -h "_added\|_removed\|_changed\|_reconnected\|_reused\|alike" $(ECO2_PATCH)/summary.txt

# APPLY
# Dead gates swept, standing cells locked, new cells placed beside their logic and new flops stitched into scan.
eco2-level-apply: $(ECO2_APPLY)/$(DESIGN).odb
$(ECO2_APPLY)/$(DESIGN).odb $(ECO2_APPLY)/$(DESIGN).v $(ECO2_APPLY)/new_cells.txt $(ECO2_APPLY)/touched.txt &: \
	  $(ECO2_STAMPS)/apply
	@mkdir -p $(ECO2_APPLY)
	DB=$(ECO2_START)/$(DESIGN).odb PATCH=$(ECO2_PATCH)/patch.tcl SYNCHRONIZERS=$(ECO2_SYNTH)/synchronizers.txt \
	  ECO_PREFIX=$(ECO2_PREFIX) ECO_COUNT_PATCH_LOADS=$(ECO2_COUNT_PATCH_LOADS) \
	  OUT=$(ECO2_APPLY) \
	  $(call layout,flow/scripts/eco_apply.tcl,$(ECO2_APPLY)/apply.log) > /dev/null \
	  || { tail -30 $(ECO2_APPLY)/apply.log; exit 1; }
	@grep -h "^eco_apply:" $(ECO2_APPLY)/apply.log

# SPARE CELLS
# Clusters of spare gates and plain flops with tied inputs, for a later metal-only fix. The stage has no stand-in:
# without its script the level stops here. It passes the apply stage's lists on to routing, with the spares' tie
# nets among the touched nets and the spares kept out of the new cells, so that repair leaves them as placed.
eco2-level-spares: $(ECO2_SPARES)/$(DESIGN).odb
$(ECO2_SPARES)/$(DESIGN).odb $(ECO2_SPARES)/spares.txt $(ECO2_SPARES)/new_cells.txt $(ECO2_SPARES)/touched.txt &: \
	  $(ECO2_STAMPS)/spares
	@test -f $(SPARES_SCRIPT) \
	  || { echo "$(ECO2_LEVEL)-spares: FAIL $(SPARES_SCRIPT) is missing, so no spare cells are placed"; exit 1; }
	@mkdir -p $(ECO2_SPARES)
	DB=$(ECO2_APPLY)/$(DESIGN).odb APPLY=$(ECO2_APPLY) OUT=$(ECO2_SPARES) SPARE_PITCH_X=$(SPARE_PITCH) \
	  SPARE_PITCH_Y=$(SPARE_PITCH) SPARE_MIN_CELLS=$(SPARE_MIN_CELLS) SPARE_KEEPOUT_MARGIN=$(SPARE_KEEPOUT_MARGIN) \
	  SPARE_ZONES="$(SPARE_ZONES)" SPARE_CLIP_WINDOWS=$(SPARE_CLIP_WINDOWS) \
	  $(call layout,$(SPARES_SCRIPT),$(ECO2_SPARES)/spares.log) > /dev/null \
	  || { tail -30 $(ECO2_SPARES)/spares.log; exit 1; }
	@grep -h "^spares:" $(ECO2_SPARES)/spares.log

# ROUTE
# Incremental global route, repair of the new logic, hold repair, antennas and detailed route of the touched
# nets and of the spares' tie nets.
eco2-level-route: $(ECO2_ROUTE)/$(DESIGN).odb
$(ECO2_ROUTE)/$(DESIGN).odb: $(ECO2_STAMPS)/route
	@mkdir -p $(ECO2_ROUTE)
	DB=$(ECO2_SPARES)/$(DESIGN).odb APPLY=$(ECO2_SPARES) OUT=$(ECO2_ROUTE) \
	  $(call layout,flow/scripts/eco_route.tcl,$(ECO2_ROUTE)/route.log) > /dev/null \
	  || { tail -30 $(ECO2_ROUTE)/route.log; exit 1; }
	@grep -h "^eco_route:\|^route:" $(ECO2_ROUTE)/route.log

# FINAL LAYOUT
# Fill, supplies, DEF, netlists and SPEF, then the GDS from the kit's drawn cells and macros.
$(ECO2_FINAL)/$(DESIGN).odb $(ECO2_FINAL)/$(DESIGN).def $(ECO2_FINAL)/$(DESIGN).v &: $(ECO2_STAMPS)/final
	@mkdir -p $(ECO2_FINAL)
	DB=$(ECO2_ROUTE)/$(DESIGN).odb OUT=$(ECO2_FINAL) \
	  $(call layout,flow/scripts/finish.tcl,$(ECO2_FINAL)/final.log) > /dev/null \
	  || { tail -30 $(ECO2_FINAL)/final.log; exit 1; }
	@grep -h "^final:" $(ECO2_FINAL)/final.log

$(ECO2_FINAL)/$(DESIGN).gds: $(ECO2_FINAL)/$(DESIGN).def flow/scripts/merge_gds.py
	$(GDS_PYTHON) flow/scripts/merge_gds.py --def $< --top $(DESIGN) --map $(LAYER_MAP) \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS) $(MACRO_GDS),--gds $(gds)) --out $@

eco2-level-final: $(ECO2_FINAL)/$(DESIGN).gds

# VIEWS
# Each corner's views in a session of their own, read from the level's finished layout.
eco2-level-views: $(ECO2_FINAL)/$(DESIGN).gds
	$(MAKE) --no-print-directory views $(ECO2_CHECK_VARS)

# FIGURES
# Cells and nets against the starting layout's final DEF, worst slack of both modes at both corners on either
# extracted layout, and the use of the keep-out west of the playout SRAM after a fresh global route of either.
eco2-level-figures: $(ECO2_REPORTS)/figures.txt
$(ECO2_REPORTS)/figures.txt: $(ECO2_FINAL)/$(DESIGN).def flow/scripts/eco_figures.py flow/scripts/eco_timing.tcl \
	  flow/scripts/eco_groute.tcl flow/scripts/congestion.tcl
	@mkdir -p $(ECO2_REPORTS)/release $(ECO2_REPORTS)/eco
	@for side in release:$(ECO2_START) eco:$(ECO2_FINAL); do \
	  name=$${side%%:*}; layout=$${side#*:}; \
	  for mode in func shift; do \
	    DB=$$layout/$(DESIGN).odb MODE=$$mode OUT=$(ECO2_REPORTS)/$$name \
	      $(call layout,flow/scripts/eco_timing.tcl,$(ECO2_REPORTS)/$$name/timing_$$mode.log) > /dev/null \
	      || { tail -20 $(ECO2_REPORTS)/$$name/timing_$$mode.log; exit 1; }; \
	  done; \
	  DB=$$layout/$(DESIGN).odb OUT=$(ECO2_REPORTS)/$$name \
	    $(call layout,flow/scripts/eco_groute.tcl,$(ECO2_REPORTS)/$$name/groute.log) > /dev/null \
	    || { tail -20 $(ECO2_REPORTS)/$$name/groute.log; exit 1; }; \
	  DB=$(ECO2_REPORTS)/$$name/groute.odb OUT=$(ECO2_REPORTS)/$$name \
	    $(call layout,flow/scripts/congestion.tcl,$(ECO2_REPORTS)/$$name/congestion.log) > /dev/null \
	    || { tail -20 $(ECO2_REPORTS)/$$name/congestion.log; exit 1; }; \
	  python3 flow/scripts/congestion.py --log $(ECO2_REPORTS)/$$name/congestion.log \
	    --gcells $(ECO2_REPORTS)/$$name/gcells.txt --features $(ECO2_REPORTS)/$$name/features.txt \
	    --out $(ECO2_REPORTS)/$$name/congestion.rpt > /dev/null || exit 1; \
	done
	python3 flow/scripts/eco_figures.py --release-def $(ECO2_START)/$(DESIGN).def --eco-def $(ECO2_FINAL)/$(DESIGN).def \
	  --touched $(ECO2_ROUTE)/touched.txt --patch-summary $(ECO2_PATCH)/summary.txt \
	  --release-timing $(ECO2_REPORTS)/release/timing_func.log $(ECO2_REPORTS)/release/timing_shift.log \
	  --eco-timing $(ECO2_REPORTS)/eco/timing_func.log $(ECO2_REPORTS)/eco/timing_shift.log \
	  --release-congestion $(ECO2_REPORTS)/release --eco-congestion $(ECO2_REPORTS)/eco --out $@

# EQUIVALENCE
# The final netlist against the patched RTL, with the patched synthesis as hints. The checker refuses paths
# through a link, so the folder is named by its real path.
ECO2_EQUIV = $(realpath $(dir $(ECO2_BUILD)))/$(notdir $(ECO2_BUILD))/equiv
eco2-level-equivalence: $(ECO2_FINAL)/$(DESIGN).v $(ECO2_SYNTH)/$(DESIGN).v
	@test -n "$(realpath $(dir $(ECO2_BUILD)))" || { echo "$(ECO2_LEVEL)-equivalence: $(dir $(ECO2_BUILD)) is missing"; exit 1; }
	@rm -rf $(ECO2_EQUIV) && mkdir -p $(ECO2_EQUIV)/in
	$(call write_reference,$(ECO2_EQUIV)/in/reference.v,$$(cat $(ECO2_SOURCES)/files.txt)) > $(ECO2_EQUIV)/reference.log 2>&1
	python3 flow/scripts/drop_ports.py $(ECO2_FINAL)/$(DESIGN).v $(ECO2_EQUIV)/in/netlist.v scan_out
	cp $(SLOW_LIB) $(ECO2_EQUIV)/in/cells.lib
	cp $(word 1,$(MACRO_SLOW_LIBS)) $(ECO2_EQUIV)/in/sram_1p.lib
	cp $(word 2,$(MACRO_SLOW_LIBS)) $(ECO2_EQUIV)/in/sram_2p.lib
	cp -r $(ECO2_SYNTH)/stages $(ECO2_EQUIV)/in/stages
	$(call equivalence_job,$(ECO2_EQUIV))
	$(call equivalence,$(ECO2_EQUIV)) > $(ECO2_EQUIV)/run.log 2>&1 || { tail -20 $(ECO2_EQUIV)/run.log; exit 1; }
	@tail -3 $(ECO2_EQUIV)/run.log

# SCAN
# The chains traced from the final netlist and shifted through in simulation.
eco2-level-scan: $(ECO2_FINAL)/$(DESIGN).v
	$(MAKE) --no-print-directory check-scan-shift FINAL_NETLIST=$(ECO2_FINAL)/$(DESIGN).v CHECK_DIR=$(ECO2_BUILD)/checks

# The patched synthesis against the patched RTL, as CI proves it.
eco2-level-synth-equivalence: $(ECO2_SYNTH)/$(DESIGN).v
	$(MAKE) --no-print-directory equivalence $(ECO2_CHECK_VARS) EQUIV_NETLIST=$(ECO2_SYNTH)/$(DESIGN).v EQUIV_NEEDS= \
	  EQUIV_DIR=$(realpath $(ECO2_BUILD))/equiv_synth

# OWN CHECKS
# Those of release 1.1's ECO with the level's variables, and every pin of the abstract where the starting level's
# abstract has it, so that the level drops into its place. Every part always runs.
eco2-level-own-checks:
	@status=0; \
	$(MAKE) --no-print-directory -k $(ECO_OWN_CHECKS) $(ECO2_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory -k eco2-level-same-pins eco2-level-spare-tiles || status=1; \
	exit $$status

eco2-level-same-pins:
	python3 tests/views/same_pins.py --lef $(ECO2_BUILD)/views/$(DESIGN).lef \
	  --released $(dir $(ECO2_START))views/$(DESIGN).lef

# Spares in every tile that holds logic outside the keep-outs, read from the final DEF.
eco2-level-spare-tiles:
	@mkdir -p $(ECO2_REPORTS)
	python3 flow/scripts/spare_tiles.py --def $(ECO2_FINAL)/$(DESIGN).def $(SPARE_TILES_ARGS) \
	  > $(ECO2_REPORTS)/spare_tiles.txt || { grep FAIL $(ECO2_REPORTS)/spare_tiles.txt; exit 1; }
	@tail -1 $(ECO2_REPORTS)/spare_tiles.txt

# A layout without spares, the starting level's, must fail the count, and fail it on a tile. Where the level names
# channel mouths among its zones, the final layout with one cluster moved into each mouth in turn must fail too.
eco2-level-spare-tiles-fault:
	@mkdir -p $(ECO2_BUILD)/cases
	@if python3 flow/scripts/spare_tiles.py --def $(ECO2_START)/$(DESIGN).def $(SPARE_TILES_ARGS) \
	    > $(ECO2_BUILD)/cases/spare_tiles.txt; then \
	  echo "$(ECO2_LEVEL)-spare-tiles-fault: the starting layout passed the spare count"; exit 1; \
	fi
	@grep -q "^FAIL tile" $(ECO2_BUILD)/cases/spare_tiles.txt \
	  || { tail -3 $(ECO2_BUILD)/cases/spare_tiles.txt; echo "$(ECO2_LEVEL)-spare-tiles-fault: failed for another reason"; exit 1; }
	@echo "$(ECO2_LEVEL)-spare-tiles-fault: the starting layout fails as it should"; tail -1 $(ECO2_BUILD)/cases/spare_tiles.txt
ifneq ($(SPARE_MOUTHS),)
	@for zone in $(SPARE_MOUTHS); do \
	  name=$${zone%%=*}; \
	  python3 tests/cases/spare_tiles/move_cluster.py --def $(ECO2_FINAL)/$(DESIGN).def --zone $$zone \
	    --out $(ECO2_BUILD)/cases/spare_in_$$name.def || exit 1; \
	  if python3 flow/scripts/spare_tiles.py --def $(ECO2_BUILD)/cases/spare_in_$$name.def $(SPARE_TILES_ARGS) \
	      > $(ECO2_BUILD)/cases/spare_in_$$name.txt; then \
	    echo "$(ECO2_LEVEL)-spare-tiles-fault: a cluster in the $$name passed"; exit 1; \
	  fi; \
	  grep -q "lies in the $$(echo $$name | tr - ' ')" $(ECO2_BUILD)/cases/spare_in_$$name.txt \
	    || { tail -3 $(ECO2_BUILD)/cases/spare_in_$$name.txt; \
	         echo "$(ECO2_LEVEL)-spare-tiles-fault: the case of the $$name failed for another reason"; exit 1; }; \
	  echo "$(ECO2_LEVEL)-spare-tiles-fault: a cluster in the $$name fails as it should"; \
	done
endif

# PICTURE
# The added cells and the spare cells drawn over the pale standing layout, at the released picture's width.
ECO2_PICTURE := doc/layout_$(ECO2_LEVEL).png
eco2-level-picture: $(ECO2_PICTURE)
$(ECO2_PICTURE): $(ECO2_FINAL)/$(DESIGN).gds $(ECO2_ROUTE)/new_cells.txt $(ECO2_SPARES)/spares.txt \
	  flow/scripts/eco_picture.py
	$(GDS_PYTHON) flow/scripts/eco_picture.py --gds $< --layers $(LAYER_PROPERTIES) --added $(ECO2_ROUTE)/new_cells.txt \
	  --patch-prefix $(ECO2_PREFIX) --spares $(ECO2_SPARES)/spares.txt --out $@ --width $(PICTURE_WIDTH)

# The worst paths of the level's layout with the parasitics of its sign-off run.
ECO2_SIGNOFF_RUN ?= build/signoff/$(DESIGN)_eco2
eco2-level-worst-paths:
	$(MAKE) --no-print-directory worst-paths $(ECO2_CHECK_VARS) SIGNOFF_RUN=$(ECO2_SIGNOFF_RUN)

# FROZEN EXCEPTIONS
# The removed cells and the added flops of the level's sign-off configuration, from the two final DEFs. The spare
# flops clock nothing, but the clock tree item counts every added flop.
eco2-level-except:
	python3 flow/scripts/eco_except.py --release-def $(ECO2_START)/$(DESIGN).def --eco-def $(ECO2_FINAL)/$(DESIGN).def \
	  --added-flops --target $(subst _,-,$(ECO2_LEVEL))-except
endif
