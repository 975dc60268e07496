include tools/eco_tools.mk

ECO_BUILD := build/$(DESIGN)_eco1
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_SOURCES := $(ECO_BUILD)/src
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_PATCH := $(ECO_BUILD)/patch
ECO_APPLY := $(ECO_BUILD)/apply
ECO_ROUTE := $(ECO_BUILD)/route
ECO_FINAL := $(ECO_BUILD)/final
ECO_REPORTS := $(ECO_BUILD)/reports

# The released layout is named by its full path, which no rule makes, so that the ECO never rebuilds release 1.0.
RELEASE_LAYOUT := $(abspath $(BUILD))/final

# Patches against release 1.0, applied in this order. A file that is missing or empty is skipped.
ECO_RTL_PATCH ?= eco/rtl.patch
ECO_MODEL_PATCH ?= eco/model.patch
ECO_TB_PATCH ?= eco/tb.patch
ECO_PATCHES = $(ECO_RTL_PATCH) $(ECO_MODEL_PATCH) $(ECO_TB_PATCH)

ECO_SETTINGS = $(FLOW_SETTINGS) flow/eco.mk flow/scripts/read_libraries.tcl flow/scripts/open_layout.tcl \
	flow/scripts/free_scan_enable.tcl flow/scripts/report.tcl

.PHONY: eco-sources eco-synth eco-patch eco-patch-fault eco-apply eco-route eco-final eco-figures eco-equivalence \
	eco-scan eco1

# Each stage's stamp holds the content of its inputs, the previous stage's result among them, so that a stage
# whose input came out the same does not run again.
define eco_stamp
	@mkdir -p $(ECO_STAMPS)
	$(call content_stamp,$(1),$(2),$(3))
endef

$(ECO_STAMPS)/sources: FORCE
	$(call eco_stamp,sources,$$(find rtl model tb -type f | sort) $(wildcard $(ECO_PATCHES)) $(DESIGN_JSON),\
	  "$(ECO_PATCHES)")

$(ECO_STAMPS)/synth: $(ECO_SOURCES)/files.txt FORCE
	$(call eco_stamp,synth,$$(cat $(ECO_SOURCES)/files.txt) $(SYNTH_SCRIPT) $(FLOW_SETTINGS),"$(DESIGN)")

$(ECO_STAMPS)/patch: $(ECO_SYNTH)/$(DESIGN).v FORCE
	$(call eco_stamp,patch,$< $(RELEASE_LAYOUT)/$(DESIGN).v flow/scripts/eco_patch.py $(SLOW_LIB),"$(ECO_SOLVER)")

$(ECO_STAMPS)/apply: $(ECO_PATCH)/patch.tcl FORCE
	$(call eco_stamp,apply,$< $(ECO_SYNTH)/synchronizers.txt $(RELEASE_LAYOUT)/$(DESIGN).odb \
	  flow/scripts/eco_apply.tcl $(ECO_SETTINGS),"$(THREADS)")

$(ECO_STAMPS)/route: $(ECO_APPLY)/$(DESIGN).odb FORCE
	$(call eco_stamp,route,$< flow/scripts/eco_route.tcl flow/scripts/eco_layers.tcl $(ECO_SETTINGS),"$(THREADS)")

$(ECO_STAMPS)/final: $(ECO_ROUTE)/$(DESIGN).odb FORCE
	$(call eco_stamp,final,$< flow/scripts/finish.tcl $(ECO_SETTINGS),"$(THREADS)")

# SOURCES
# Release 1.0's RTL, model and bench with the ECO's patches. The RTL files are those of the release, in its order.
eco-sources: $(ECO_SOURCES)/files.txt
$(ECO_SOURCES)/files.txt: $(ECO_STAMPS)/sources
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl model tb $(ECO_SOURCES)/
	@for patch in $(ECO_PATCHES); do \
	  if [ -s $$patch ]; then \
	    patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch || exit 1; \
	  else \
	    echo "eco-sources: $$patch is missing or empty, not applied"; \
	  fi; \
	done
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) \
	  | sed 's|^|$(ECO_SOURCES)/|' > $@
	@for file in $(ECO_SOURCES)/rtl/*.sv; do \
	  grep -qx "$$file" $@ || { echo "eco-sources: $$file is not listed in $(DESIGN_JSON)"; rm $@; exit 1; }; \
	done

# SYNTHESIS
# The patched RTL with the release's own script and settings.
eco-synth: $(ECO_SYNTH)/$(DESIGN).v
$(ECO_SYNTH)/$(DESIGN).v $(ECO_SYNTH)/synchronizers.txt &: $(ECO_STAMPS)/synth
	@mkdir -p $(ECO_SYNTH)
	$(call synthesize,$(ECO_SYNTH),$$(cat $(ECO_SOURCES)/files.txt)) > $(ECO_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
	@$(call synthesis_summary,$(ECO_SYNTH)/synth.log)

# PATCH
# The changed cones between release 1.0's layout and the patched synthesis, as Tcl data for the layout.
eco-patch: $(ECO_PATCH)/patch.tcl
$(ECO_PATCH)/patch.tcl: $(ECO_STAMPS)/patch
	@mkdir -p $(ECO_PATCH)
	python3 flow/scripts/eco_patch.py --old $(RELEASE_LAYOUT)/$(DESIGN).v --new $(ECO_SYNTH)/$(DESIGN).v --keep "scan_out*" \
	  --liberty $(SLOW_LIB) $(foreach lib,$(MACRO_SLOW_LIBS),--liberty $(lib)) \
	  --solver "$(ECO_SOLVER)" --solver-seconds $(ECO_SOLVER_SECONDS) --threads $(THREADS) --out $@ \
	  --summary $(ECO_PATCH)/summary.txt > $(ECO_PATCH)/patch.log || { tail -20 $(ECO_PATCH)/patch.log; exit 1; }
	@grep -h "_added\|_removed\|_changed\|_reconnected\|_reused" $(ECO_PATCH)/patch.log

# A small case that the solver proves must pass. A solver that outlives its time limit, returns a model that is not
# read, or exits 20 with no answer must fail the stage, with that reason in its log.
ECO_PATCH_FAULTS ?= $(ECO_BUILD)/patch_faults
eco_patch_case = python3 flow/scripts/eco_patch.py --old tests/cases/eco_patch/old.v --new tests/cases/eco_patch/new.v \
	--liberty $(SLOW_LIB) --solver "$(1)" --solver-seconds $(2) --threads 1 --out $(ECO_PATCH_FAULTS)/$(3).tcl \
	--summary $(ECO_PATCH_FAULTS)/$(3).txt > $(ECO_PATCH_FAULTS)/$(3).log 2>&1

eco-patch-fault:
	@rm -rf $(ECO_PATCH_FAULTS) && mkdir -p $(ECO_PATCH_FAULTS)
	@$(call eco_patch_case,$(ECO_SOLVER),$(ECO_SOLVER_SECONDS),proved) \
	  || { cat $(ECO_PATCH_FAULTS)/proved.log; echo "eco-patch-fault: the case fails with the solver"; exit 1; }
	@for case in "slow|sh -c 'exec sleep 60' solver|2|passed its limit" \
	    "unread|sh -c 'echo s SATISFIABLE; echo v 1 two 0; exit 10' solver|60|model is not read" \
	    "silent|sh -c 'exit 20' solver|60|answer that is not read"; do \
	  IFS='|' read -r name solver seconds reason <<< "$$case"; \
	  if $(call eco_patch_case,$$solver,$$seconds,$$name); then \
	    echo "eco-patch-fault: the $$name solver passed"; exit 1; \
	  fi; \
	  grep -h "FAIL.*$$reason" $(ECO_PATCH_FAULTS)/$$name.log || { cat $(ECO_PATCH_FAULTS)/$$name.log; \
	    echo "eco-patch-fault: the $$name solver failed for another reason"; exit 1; }; \
	done

# APPLY
# The patch on release 1.0's final layout: new cells placed beside their logic, standing cells held.
eco-apply: $(ECO_APPLY)/$(DESIGN).odb
$(ECO_APPLY)/$(DESIGN).odb $(ECO_APPLY)/$(DESIGN).v &: $(ECO_STAMPS)/apply
	@mkdir -p $(ECO_APPLY)
	DB=$(RELEASE_LAYOUT)/$(DESIGN).odb PATCH=$(ECO_PATCH)/patch.tcl SYNCHRONIZERS=$(ECO_SYNTH)/synchronizers.txt \
	  OUT=$(ECO_APPLY) $(call layout,flow/scripts/eco_apply.tcl,$(ECO_APPLY)/apply.log) > /dev/null \
	  || { tail -30 $(ECO_APPLY)/apply.log; exit 1; }
	@grep -h "^eco_apply:" $(ECO_APPLY)/apply.log

# ROUTE
# Incremental global route, repair of the new logic, antennas and detailed route of the touched nets.
eco-route: $(ECO_ROUTE)/$(DESIGN).odb
$(ECO_ROUTE)/$(DESIGN).odb: $(ECO_STAMPS)/route
	@mkdir -p $(ECO_ROUTE)
	DB=$(ECO_APPLY)/$(DESIGN).odb APPLY=$(ECO_APPLY) OUT=$(ECO_ROUTE) \
	  $(call layout,flow/scripts/eco_route.tcl,$(ECO_ROUTE)/route.log) > /dev/null \
	  || { tail -30 $(ECO_ROUTE)/route.log; exit 1; }
	@grep -h "^eco_route:\|^route:" $(ECO_ROUTE)/route.log

# FINAL LAYOUT
# Fill, supplies, DEF, netlists and SPEF as for release 1.0, then the GDS from the kit's drawn cells and macros.
$(ECO_FINAL)/$(DESIGN).odb $(ECO_FINAL)/$(DESIGN).def $(ECO_FINAL)/$(DESIGN).v &: $(ECO_STAMPS)/final
	@mkdir -p $(ECO_FINAL)
	DB=$(ECO_ROUTE)/$(DESIGN).odb OUT=$(ECO_FINAL) \
	  $(call layout,flow/scripts/finish.tcl,$(ECO_FINAL)/final.log) > /dev/null \
	  || { tail -30 $(ECO_FINAL)/final.log; exit 1; }
	@grep -h "^final:" $(ECO_FINAL)/final.log

$(ECO_FINAL)/$(DESIGN).gds: $(ECO_FINAL)/$(DESIGN).def flow/scripts/merge_gds.py
	$(GDS_PYTHON) flow/scripts/merge_gds.py --def $< --top $(DESIGN) --map $(LAYER_MAP) \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS) $(MACRO_GDS),--gds $(gds)) --out $@

eco-final: $(ECO_FINAL)/$(DESIGN).gds

# FIGURES
# Cells and nets against release 1.0's final DEF, worst slack of both modes at both corners on the extracted
# layouts, and the use of the keep-out west of the playout SRAM after a fresh global route of either layout.
eco-figures: $(ECO_REPORTS)/figures.txt
$(ECO_REPORTS)/figures.txt: $(ECO_FINAL)/$(DESIGN).def flow/scripts/eco_figures.py flow/scripts/eco_timing.tcl \
	  flow/scripts/eco_groute.tcl flow/scripts/congestion.tcl
	@mkdir -p $(ECO_REPORTS)/release $(ECO_REPORTS)/eco
	@for side in release:$(RELEASE_LAYOUT) eco:$(ECO_FINAL); do \
	  name=$${side%%:*}; layout=$${side#*:}; \
	  for mode in func shift; do \
	    DB=$$layout/$(DESIGN).odb MODE=$$mode OUT=$(ECO_REPORTS)/$$name \
	      $(call layout,flow/scripts/eco_timing.tcl,$(ECO_REPORTS)/$$name/timing_$$mode.log) > /dev/null \
	      || { tail -20 $(ECO_REPORTS)/$$name/timing_$$mode.log; exit 1; }; \
	  done; \
	  DB=$$layout/$(DESIGN).odb OUT=$(ECO_REPORTS)/$$name \
	    $(call layout,flow/scripts/eco_groute.tcl,$(ECO_REPORTS)/$$name/groute.log) > /dev/null \
	    || { tail -20 $(ECO_REPORTS)/$$name/groute.log; exit 1; }; \
	  DB=$(ECO_REPORTS)/$$name/groute.odb OUT=$(ECO_REPORTS)/$$name \
	    $(call layout,flow/scripts/congestion.tcl,$(ECO_REPORTS)/$$name/congestion.log) > /dev/null \
	    || { tail -20 $(ECO_REPORTS)/$$name/congestion.log; exit 1; }; \
	  python3 flow/scripts/congestion.py --log $(ECO_REPORTS)/$$name/congestion.log \
	    --gcells $(ECO_REPORTS)/$$name/gcells.txt --features $(ECO_REPORTS)/$$name/features.txt \
	    --out $(ECO_REPORTS)/$$name/congestion.rpt > /dev/null || exit 1; \
	done
	python3 flow/scripts/eco_figures.py --release-def $(RELEASE_LAYOUT)/$(DESIGN).def --eco-def $(ECO_FINAL)/$(DESIGN).def \
	  --touched $(ECO_ROUTE)/touched.txt --patch-summary $(ECO_PATCH)/summary.txt \
	  --release-timing $(ECO_REPORTS)/release/timing_func.log $(ECO_REPORTS)/release/timing_shift.log \
	  --eco-timing $(ECO_REPORTS)/eco/timing_func.log $(ECO_REPORTS)/eco/timing_shift.log \
	  --release-congestion $(ECO_REPORTS)/release --eco-congestion $(ECO_REPORTS)/eco --out $@

# EQUIVALENCE
# The ECO's final netlist against the patched RTL, as for release 1.0, with the patched synthesis as hints.
# The checker refuses paths through a link, so the folder is named by its real path.
ECO_EQUIV = $(realpath $(dir $(ECO_BUILD)))/$(notdir $(ECO_BUILD))/equiv
eco-equivalence: $(ECO_FINAL)/$(DESIGN).v $(ECO_SYNTH)/$(DESIGN).v
	@test -n "$(realpath $(dir $(ECO_BUILD)))" || { echo "eco-equivalence: $(dir $(ECO_BUILD)) is missing"; exit 1; }
	@rm -rf $(ECO_EQUIV) && mkdir -p $(ECO_EQUIV)/in
	$(call write_reference,$(ECO_EQUIV)/in/reference.v,$$(cat $(ECO_SOURCES)/files.txt)) > $(ECO_EQUIV)/reference.log 2>&1
	python3 flow/scripts/drop_ports.py $(ECO_FINAL)/$(DESIGN).v $(ECO_EQUIV)/in/netlist.v scan_out
	cp $(SLOW_LIB) $(ECO_EQUIV)/in/cells.lib
	cp $(word 1,$(MACRO_SLOW_LIBS)) $(ECO_EQUIV)/in/sram_1p.lib
	cp $(word 2,$(MACRO_SLOW_LIBS)) $(ECO_EQUIV)/in/sram_2p.lib
	cp -r $(ECO_SYNTH)/stages $(ECO_EQUIV)/in/stages
	$(call equivalence_job,$(ECO_EQUIV))
	$(call equivalence,$(ECO_EQUIV)) > $(ECO_EQUIV)/run.log 2>&1 || { tail -20 $(ECO_EQUIV)/run.log; exit 1; }
	@tail -3 $(ECO_EQUIV)/run.log

# SCAN
# The chains traced from the ECO's final netlist and shifted through in simulation.
eco-scan: $(ECO_FINAL)/$(DESIGN).v
	$(MAKE) --no-print-directory check-scan-shift FINAL_NETLIST=$(ECO_FINAL)/$(DESIGN).v CHECK_DIR=$(ECO_BUILD)/checks

eco1: eco-final eco-figures
