include flow/config.mk
include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -o pipefail -c
THREADS ?= 4
BUILD := build/$(DESIGN)
STAMPS := $(BUILD)/stamps
SYNTH := $(BUILD)/synth
FLOORPLAN := $(BUILD)/floorplan
PLACE := $(BUILD)/place
EQUIV := $(BUILD)/equiv
EARLY := build/signoff/early

DESIGN_JSON ?= design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

export DESIGN THREADS SLOW_LIB FAST_LIB MACRO_SLOW_LIBS MACRO_FAST_LIBS TECH_LEF CELL_LEF MACRO_LEFS LAYER_RC SDC DONT_USE
export CORE_UTILIZATION ASPECT_RATIO CORE_MARGIN MACRO_HALO MACRO_WEST_HALO MACRO_BACK_GAP CHANNEL_DENSITY HOLD_CELL PIN_ORDER
export CORRIDOR_PITCH CORRIDOR_EAST_FRACTION PASS_BAND_HEIGHT SCAN_FLOPS
export RAIL_WIDTH STRAP_TM1_WIDTH STRAP_TM1_PITCH MACRO_STRAP_WIDTH MACRO_STRAP_PITCH
export PLACE_DENSITY PLACE_DONT_USE SCAN_CHAINS RING_CHAIN SCAN_BUFFER MIN_ROUTING_LAYER MAX_ROUTING_LAYER

.PHONY: all synth floorplan place cts route final signoff release ci ci-flow ci-signoff ci-eco ci-eco2 ci-f150-eco2 ci-taps2-eco2 check-final flow-gates flow-gates-fault early check check-fails equivalence picture clean FORCE
all: place

# CONTENT STAMPS
# A stage reruns only when the content of its inputs or the value of its settings changes, never on dates alone.
define content_stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); printf '%s\n' $(3); } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

FLOW_SETTINGS = flow/config.mk $(SDC)

$(STAMPS)/synth: FORCE
	$(call content_stamp,synth,$(RTL_FILES) $(SYNTH_SCRIPT) $(FLOW_SETTINGS),"$(RTL_FILES)")

# SYNTHESIS
synth: $(SYNTH)/$(DESIGN).v
$(SYNTH)/$(DESIGN).v $(SYNTH)/synchronizers.txt &: $(STAMPS)/synth
	@mkdir -p $(SYNTH)
	$(call synthesize,$(SYNTH),$(RTL_FILES)) > $(SYNTH)/synth.log 2>&1 || { tail -20 $(SYNTH)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH)/synth.log || true

# LAYOUT STAGES
# A layout that another flow built (the ECO's) is checked with GIVEN_LAYOUT set, and no rule here may rebuild it.
ifndef GIVEN_LAYOUT
# The stage scripts and every script that they read. A level names its macro and region scripts in its settings.
FLOORPLAN_SCRIPT ?= flow/scripts/floorplan.tcl
FLOORPLAN_SCRIPTS ?= flow/scripts/read_libraries.tcl $(FLOORPLAN_SCRIPT) $(MACRO_SCRIPT) flow/scripts/pins.tcl \
	flow/scripts/scan_replace.tcl $(REGION_SCRIPTS) flow/scripts/grid.tcl

$(STAMPS)/floorplan: FORCE
	$(call content_stamp,floorplan,$(SYNTH)/$(DESIGN).v $(SYNTH)/synchronizers.txt $(PIN_ORDER) \
	  $(FLOORPLAN_SCRIPTS) $(FLOW_SETTINGS),"$(THREADS)")

PLACE_SCRIPT ?= flow/scripts/place.tcl
PLACE_SCRIPTS ?= flow/scripts/read_libraries.tcl $(PLACE_SCRIPT) flow/scripts/scan_stitch.tcl flow/scripts/report.tcl

$(STAMPS)/place: FORCE
	$(call content_stamp,place,$(FLOORPLAN)/$(DESIGN).odb $(PLACE_SCRIPTS) $(FLOW_SETTINGS),"$(THREADS)")

# FLOORPLAN
# Outline, macros, pins, scan flops and power grid.
floorplan: $(FLOORPLAN)/$(DESIGN).odb
$(FLOORPLAN)/$(DESIGN).odb: $(STAMPS)/synth $(SYNTH)/$(DESIGN).v $(STAMPS)/floorplan
	@mkdir -p $(FLOORPLAN)
	NETLIST=$(SYNTH)/$(DESIGN).v SYNCHRONIZERS=$(SYNTH)/synchronizers.txt OUT=$(FLOORPLAN) \
	  $(call layout,$(FLOORPLAN_SCRIPT),$(FLOORPLAN)/floorplan.log) > /dev/null || { tail -30 $(FLOORPLAN)/floorplan.log; exit 1; }
	@grep -h "^floorplan:" $(FLOORPLAN)/floorplan.log

# PLACEMENT
# Global placement, scan stitching, repair and detailed placement.
place: $(PLACE)/$(DESIGN).odb
$(PLACE)/$(DESIGN).odb: $(FLOORPLAN)/$(DESIGN).odb $(STAMPS)/place
	@mkdir -p $(PLACE)
	DB=$(FLOORPLAN)/$(DESIGN).odb SYNCHRONIZERS=$(SYNTH)/synchronizers.txt OUT=$(PLACE) \
	  $(call layout,$(PLACE_SCRIPT),$(PLACE)/place.log) > /dev/null || { tail -30 $(PLACE)/place.log; exit 1; }
	@grep -h "^place:" $(PLACE)/place.log
endif

FORCE:

# CHECKS
# The floorplan and the placed design against their targets, read from DEF by the open tools.
OPENROAD := openroad -no_splash -no_init -threads $(THREADS) -exit
CHECK_LAYOUT_SCRIPT ?= flow/scripts/check_layout.tcl
check_layout = CHECK_STAGE=$(1) DEF=$(2) SYNCHRONIZERS=$(SYNTH)/synchronizers.txt \
	$(OPENROAD) $(CHECK_LAYOUT_SCRIPT) 2>&1 | grep "^check:" | tee $(3)

# The floorplan's items on a finished layout that has no placement stage of its own (the ECO's). Its chains are
# traced from its netlist by the scan shift check.
check-final:
	$(call check_layout,final,$(FINAL)/$(DESIGN).def,$(BUILD)/check_final.txt)

check: $(PLACE)/$(DESIGN).odb
	$(call check_layout,floorplan,$(FLOORPLAN)/$(DESIGN).def,$(BUILD)/check_floorplan.txt)
	$(call check_layout,place,$(PLACE)/$(DESIGN).def,$(BUILD)/check_place.txt)

# Each case edits a copy of the placed DEF; the check must fail on every one.
BAD_CASES ?= $(wildcard tests/cases/*.sed)
check-fails: $(PLACE)/$(DESIGN).odb
	@mkdir -p $(BUILD)/cases
	@for case in $(BAD_CASES); do \
	  name=$$(basename $$case .sed); \
	  sed -f $$case $(PLACE)/$(DESIGN).def > $(BUILD)/cases/$$name.def; \
	  if CHECK_STAGE=place DEF=$(BUILD)/cases/$$name.def SYNCHRONIZERS=$(SYNTH)/synchronizers.txt \
	       $(OPENROAD) $(CHECK_LAYOUT_SCRIPT) > $(BUILD)/cases/$$name.log 2>&1; then \
	    echo "check-fails: $$name passed the check"; exit 1; \
	  fi; \
	  echo "check-fails: $$name fails as it should:"; grep "FAIL" $(BUILD)/cases/$$name.log; \
	done

# FLOW GATES
# The flow stops on an unconstrained endpoint or a constraint that names nothing; illegal macros and open supplies
# fail the layout check. The timer words a single unconstrained endpoint in the singular.
unconstrained_gate = ! grep -h "unconstrained endpoint" $(1)

flow-gates: $(PLACE)/$(DESIGN).odb
	@$(call unconstrained_gate,$(PLACE)/unconstrained.rpt)
	@! grep -hE "STA-036[0-9]|does nothing" $(FLOORPLAN)/floorplan.log $(PLACE)/place.log
	@echo "flow-gates: every endpoint constrained, every constraint matched"

# The placed layout timed with one output port left without its delay has exactly one unconstrained endpoint, on
# which the gate must fail.
UNCONSTRAINED_CASE := $(BUILD)/cases/unconstrained
flow-gates-fault: $(PLACE)/$(DESIGN).odb
	@mkdir -p $(UNCONSTRAINED_CASE)
	sed -f tests/cases/unconstrained/dac_valid_without_delay.sed $(SDC) > $(UNCONSTRAINED_CASE)/one_port.sdc
	! cmp -s $(SDC) $(UNCONSTRAINED_CASE)/one_port.sdc
	DB=$(PLACE)/$(DESIGN).odb SDC=$(UNCONSTRAINED_CASE)/one_port.sdc OUT=$(UNCONSTRAINED_CASE) \
	  $(call layout,flow/scripts/unconstrained.tcl,$(UNCONSTRAINED_CASE)/unconstrained.log) > /dev/null \
	  || { tail -20 $(UNCONSTRAINED_CASE)/unconstrained.log; exit 1; }
	grep -h "There is 1 unconstrained endpoint\.$$" $(UNCONSTRAINED_CASE)/unconstrained.rpt
	@if $(call unconstrained_gate,$(UNCONSTRAINED_CASE)/unconstrained.rpt) > /dev/null; then \
	  echo "flow-gates-fault: the gate passed a layout with one unconstrained endpoint"; exit 1; \
	fi
	@echo "flow-gates-fault: one unconstrained endpoint fails the gate as it should"

# EQUIVALENCE
# The last netlist of the flow against the RTL, with the stitched scan outputs taken off both sides.
EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_NETLIST ?= $(PLACE)/$(DESIGN).v
EQUIV_NEEDS ?= $(PLACE)/$(DESIGN).odb
equivalence: $(EQUIV_NEEDS)
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(call write_reference,$(EQUIV_DIR)/in/reference.v,$(RTL_FILES)) > $(EQUIV_DIR)/reference.log 2>&1
	python3 flow/scripts/drop_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v scan_out
	cp $(SLOW_LIB) $(EQUIV_DIR)/in/cells.lib
	cp $(word 1,$(MACRO_SLOW_LIBS)) $(EQUIV_DIR)/in/sram_1p.lib
	cp $(word 2,$(MACRO_SLOW_LIBS)) $(EQUIV_DIR)/in/sram_2p.lib
	cp -r $(SYNTH)/stages $(EQUIV_DIR)/in/stages
	$(call equivalence_job,$(EQUIV_DIR))
	$(call equivalence,$(EQUIV_DIR)) > $(EQUIV_DIR)/run.log 2>&1 || { tail -20 $(EQUIV_DIR)/run.log; exit 1; }
	@tail -3 $(EQUIV_DIR)/run.log

# EARLY SIGN-OFF
# A level whose top keeps release 1.0's name names its own configuration.
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
early: $(PLACE)/$(DESIGN).odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACE)/$(DESIGN).def --out $(EARLY)

# CONTINUOUS INTEGRATION
SIGNOFF_JOBS ?= $(THREADS)
CI_SIGNOFF_CHECKS := lock,design,bench,mutants,coverage

ci-flow: flow-gates check check-fails equivalence early

ci-signoff:
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --only $(CI_SIGNOFF_CHECKS) --out build/signoff/ci

# The release 1.1 patch: its synthesis against the patched RTL, and the bench, coverage and mutants of the ECO's
# configuration.
ci-eco: eco-synth
	$(MAKE) --no-print-directory equivalence $(ECO_VARS) EQUIV_NETLIST=$(ECO_BUILD)/synth/$(DESIGN).v EQUIV_NEEDS= \
	  EQUIV_DIR=$(realpath $(ECO_BUILD))/equiv_synth
	signoff run signoff/$(ECO_DESIGN).toml -j $(SIGNOFF_JOBS) --only $(CI_SIGNOFF_CHECKS) --out build/signoff/ci_eco1

# The test command. The steps run in lanes (runs/ci-time.rst): release 1.0's flow steps share its build folder and run
# in order in one lane; every other step has a build folder, sources and sign-off output of its own, and runs in a
# lane of its own beside the others, the longest first. Each step's log and status are in build/ci. A step took
# 2.3 GiB at most alone at five threads (run ci-isolation); CI_STEP_GIB bounds the steps at once by memory.
CI_STEP_GIB ?= 4
CI_LANES := ci-taps2 ci-taps2-eco2+taps2-eco2-bench-faults-1.7 ci-respin+respin-bench-faults-1.7 ci-f150 \
	ci-f150-eco2+f150-eco2-bench-faults-1.7 ci-eco ci-eco2 ci-signoff \
	flow-gates+flow-gates-fault+check+check-fails+equivalence+early release-state-fault
ci:
	THREADS=$(THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS) CI_STEP_GIB=$(CI_STEP_GIB) $(if $(CI_SLOTS),CI_SLOTS=$(CI_SLOTS)) \
	  flow/scripts/ci_steps.sh build/ci $(CI_LANES)

# The step runner must fail, name the step and print its log when a step fails beside one that passes.
.PHONY: ci-steps-fault
ci-steps-fault:
	@mkdir -p build
	@if THREADS=1 SIGNOFF_JOBS=1 CI_STEP_GIB=1 flow/scripts/ci_steps.sh build/ci_steps_fault release-state-fault \
	    ci-no-such-step > build/ci_steps_fault.log 2>&1; then \
	  cat build/ci_steps_fault.log; echo "$@: the runner passed with a step that fails"; exit 1; \
	fi
	@grep "^ci: ci-no-such-step  *FAILED" build/ci_steps_fault.log
	@grep -q "No rule to make target 'ci-no-such-step'" build/ci_steps_fault.log
	@grep "^ci: release-state-fault  *passed" build/ci_steps_fault.log

clean:
	rm -rf $(BUILD)

include flow/backend.mk
include tests/checks.mk
include flow/views.mk
include flow/reports.mk
include flow/docs.mk
ifndef GIVEN_LAYOUT
include flow/eco.mk
include flow/taps2.mk
include flow/f150.mk
include flow/eco2.mk
include tests/bench_faults.mk
include flow/respin.mk
include flow/relayout.mk
include flow/ensemble.mk
endif

# SIGN-OFF
# Release 1.0 rebuilt from the RTL to the GDS, the release 1.1 ECO on it, the two-tap derivative, the 150 MHz grade,
# the release 1.4 ECO on release 1.1, and the grade's, the derivative's and the respin's fixed levels of release
# 1.7. The sign-off command judges each layout in turn; the project's own checks of the targets that the command
# does not measure, and the worst-path and congestion reports, run on each. Every part always runs; the target fails
# if any fails, or if a final DEF or GDS differs from its recorded hash.
OWN_CHECKS := check checks clock-arrival check-xprop check-xprop-netlist check-latency check-passthrough check-loop \
	check-scan-shift check-scan-mode check-views readback
OWN_CHECK_FAULTS := check-fails checks-fail clock-arrival-fault check-xprop-fault check-xprop-netlist-fault \
	check-latency-fault check-passthrough-fault check-loop-fault check-scan-shift-fault check-scan-mode-fault check-snapshot-fault \
	check-views-fault readback-fault worst-paths-fault congestion-fault doc-tables-fail
SIGNOFF_OUT := build/signoff/$(DESIGN)

# RELEASE 1.1 ECO
# Its own checks read the ECO's layout with the layout stages left out, so that nothing there can rebuild it.
ECO_DESIGN := $(DESIGN)_eco1
ECO_SIGNOFF_OUT := build/signoff/$(ECO_DESIGN)
ECO_VARS = BUILD=$(ECO_BUILD) GIVEN_LAYOUT=1 DESIGN_JSON=eco/design.json CHECK_DIR=$(ECO_BUILD)/checks_own \
	SYNTH_NETLIST=$(ECO_BUILD)/synth/$(DESIGN).v FINAL_NETLIST=$(ECO_BUILD)/final/$(DESIGN).v \
	FINAL_DEF=$(ECO_BUILD)/final/$(DESIGN).def FINAL_SPEF=$(ECO_BUILD)/final/$(DESIGN).spef
ECO_OWN_CHECKS := check-final checks clock-arrival check-xprop check-xprop-netlist check-latency check-passthrough \
	check-loop check-scan-shift check-scan-mode check-views readback

.PHONY: eco-views eco-except own-checks-eco
eco-views: eco-final
	$(MAKE) --no-print-directory views $(ECO_VARS)

own-checks-eco:
	$(MAKE) --no-print-directory -k $(ECO_OWN_CHECKS) $(ECO_VARS)

# The frozen exceptions of the ECO's sign-off configuration.
eco-except:
	python3 flow/scripts/eco_except.py --release-def $(FINAL)/$(DESIGN).def --eco-def $(ECO_BUILD)/final/$(DESIGN).def \
	  --new-registers "u_regs.cfg_mem_test*" "u_regs.play_req*" "u_playout.window_*" "u_playout.staging*"

# RELEASE 1.2 DERIVATIVE
# The own checks and their fault cases on the two-tap block, with its variables. Every part always runs.
TAPS2_OWN_CHECKS := check check-final checks clock-arrival check-xprop check-xprop-netlist check-latency \
	check-passthrough check-loop check-scan-shift check-scan-mode check-views readback worst-paths congestion
TAPS2_OWN_CHECK_FAULTS := check-fails checks-fail clock-arrival-fault check-xprop-fault check-xprop-netlist-fault \
	check-latency-fault check-passthrough-fault check-loop-fault check-scan-shift-fault check-scan-mode-fault check-snapshot-fault \
	check-views-fault readback-fault worst-paths-fault congestion-fault check-held-access-fault

.PHONY: own-checks-taps2 own-check-faults-taps2 ci-taps2
own-checks-taps2:
	$(MAKE) --no-print-directory -k $(TAPS2_OWN_CHECKS) $(TAPS2_CHECK_VARS)

own-check-faults-taps2:
	$(MAKE) --no-print-directory -k $(TAPS2_OWN_CHECK_FAULTS) $(TAPS2_CHECK_VARS)

# The derivative's own sign-off, while it is open: its layout, the sign-off command, then its own checks, the
# worst-path report reading that run.
.PHONY: signoff-taps2
signoff-taps2: taps2-final
	@status=0; \
	signoff run signoff/$(TAPS2_DESIGN).toml -j $(THREADS) --out build/signoff/$(TAPS2_DESIGN) || status=1; \
	$(MAKE) --no-print-directory own-checks-taps2 THREADS=$(THREADS) || status=1; \
	exit $$status

# CI of the derivative: its patched sources through placement with the flow gates and the layout check, the placed
# netlist against its RTL, early sign-off on the placed DEF, then lock, design, bench and mutants of its
# configuration.
ci-taps2: taps2-flow-gates taps2-check taps2-equivalence taps2-early
	signoff run signoff/$(TAPS2_DESIGN).toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/ci_taps2

# RELEASE 1.3 SPEED GRADE
# The own checks and their fault cases on the 150 MHz grade, with its variables, and its pins held to release
# 1.1's abstract. Every part always runs.
F150_OWN_CHECKS := check check-final checks clock-arrival check-xprop check-xprop-netlist check-latency \
	check-passthrough check-loop check-scan-shift check-scan-mode check-views readback worst-paths congestion
F150_OWN_CHECK_FAULTS := check-fails checks-fail clock-arrival-fault check-xprop-fault check-xprop-netlist-fault \
	check-latency-fault check-passthrough-fault check-loop-fault check-scan-shift-fault check-scan-mode-fault check-snapshot-fault \
	check-views-fault readback-fault worst-paths-fault congestion-fault

.PHONY: own-checks-f150 own-check-faults-f150 ci-f150
own-checks-f150:
	@status=0; \
	$(MAKE) --no-print-directory -k $(F150_OWN_CHECKS) $(F150_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory f150-same-pins || status=1; \
	exit $$status

own-check-faults-f150:
	@status=0; \
	$(MAKE) --no-print-directory -k $(F150_OWN_CHECK_FAULTS) $(F150_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory f150-same-pins-fault f150-utilization-fault || status=1; \
	exit $$status

# CI of the grade: its patched sources through placement with the flow gates and the layout check, the placed
# netlist against its RTL, early sign-off on the placed DEF, then lock, design, bench and mutants of its
# configuration.
ci-f150: f150-flow-gates f150-check f150-equivalence f150-early
	signoff run signoff/$(F150_DESIGN).toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/ci_f150

# RELEASE 1.4 ECO
# CI of the ECO on release 1.1: the synthesis of its patched RTL proved against that RTL, then lock, design, bench,
# mutants and coverage of its configuration.
ci-eco2: eco2-synth-equivalence
	signoff run signoff/$(eco2_NAME).toml -j $(SIGNOFF_JOBS) --only $(CI_SIGNOFF_CHECKS) --out build/signoff/ci_eco2

# RELEASE 1.7 LEVELS
# CI of the grade's and the derivative's fixed levels as of the respin's: sources through placement with the flow
# gates and the layout check, the placed netlist against its RTL, early sign-off on the placed DEF, then lock,
# design, bench, mutants and coverage of the level's configuration.
ci-f150-eco2: f150-eco2-flow-gates f150-eco2-check f150-eco2-equivalence f150-eco2-early
	signoff run signoff/$(f150_eco2_NAME).toml -j $(SIGNOFF_JOBS) --only $(CI_SIGNOFF_CHECKS) \
	  --out build/signoff/ci_f150_eco2

ci-taps2-eco2: taps2-eco2-flow-gates taps2-eco2-check taps2-eco2-equivalence taps2-eco2-early
	signoff run signoff/$(taps2_eco2_NAME).toml -j $(SIGNOFF_JOBS) --only $(CI_SIGNOFF_CHECKS) \
	  --out build/signoff/ci_taps2_eco2

# RELEASE 1.6 RESPIN
# CI of the respin: its sources through placement with the flow gates and the layout check, the placed netlist
# against its RTL, early sign-off on the placed DEF, then lock, design, bench, mutants and coverage of its
# configuration.
ci-respin: respin-flow-gates respin-check respin-equivalence respin-early
	signoff run signoff/$(RESPIN_NAME).toml -j $(SIGNOFF_JOBS) --only $(CI_SIGNOFF_CHECKS) --out build/signoff/ci_respin

SIGNOFF_FLAGS :=
TAPS2_SIGNOFF_OUT := build/signoff/$(TAPS2_DESIGN)
F150_SIGNOFF_OUT := build/signoff/$(F150_DESIGN)
ECO2_SIGNOFF_OUT := build/signoff/$(eco2_NAME)
F150_ECO2_SIGNOFF_OUT := build/signoff/$(f150_eco2_NAME)
TAPS2_ECO2_SIGNOFF_OUT := build/signoff/$(taps2_eco2_NAME)
RESPIN_SIGNOFF_OUT := build/signoff/$(RESPIN_NAME)
LAYOUT_HASHES := runs/layouts.sha256

# The derivative's fixed level runs under SIGNOFF_FLAGS while it has no pending row, and whole otherwise.
TAPS2_ECO2_FLAGS = $(if $(shell grep -s '^$(taps2_eco2_NAME):' signoff/pending),,$(SIGNOFF_FLAGS))

# Each level's own checks, for the ECO level its equivalence proof, worst paths and figures, and for the levels laid
# out again at release 1.7 their equivalence proof, worst paths, fresh global route and SRAM pin reset race.
eco2_own_checks = $(MAKE) --no-print-directory $(1)-own-checks $(1)-spare-tiles-fault THREADS=$(THREADS) || result=1; \
	$(MAKE) --no-print-directory $(1)-equivalence THREADS=$(THREADS) || result=1; \
	$(MAKE) --no-print-directory $(1)-worst-paths THREADS=$(THREADS) ECO2_SIGNOFF_RUN=$(2) || result=1; \
	$(MAKE) --no-print-directory $(1)-figures THREADS=$(THREADS) || result=1
relayout_own_checks = $(MAKE) --no-print-directory $(1)-own-checks $(1)-spare-tiles-fault THREADS=$(THREADS) \
	  || result=1; \
	$(MAKE) --no-print-directory $(1)-final-equivalence THREADS=$(THREADS) || result=1; \
	$(MAKE) --no-print-directory $(1)-worst-paths THREADS=$(THREADS) ECO2_SIGNOFF_RUN=$(2) || result=1; \
	$(MAKE) --no-print-directory $(1)-fresh-groute $(1)-sram-reset-race THREADS=$(THREADS) || result=1

# Release 1.0, the derivative, the grade, and the grade's and the respin's fixed levels are judged under
# SIGNOFF_FLAGS. The ECO levels on release 1.0's cells always run whole without them, and so does the derivative's
# fixed level while it has a pending row: the state of each is SIGNOFF PASS, or SIGNOFF OPEN on pending rows whose reasons start with 'tool:', with its
# own equivalence proof passing. Each level's own checks run in a subshell beside the next level's sign-off, so that
# one sign-off runs at a time, and the recipe goes on to print every own-check log and compare the layout hashes
# whatever their result.
signoff: final eco-views taps2-final f150-final eco2-views f150-eco2-final taps2-eco2-final eco2-picture \
	  f150-eco2-picture taps2-eco2-picture respin-final respin-picture
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	( result=0; \
	  $(MAKE) --no-print-directory -k $(OWN_CHECKS) || result=1; \
	  $(MAKE) --no-print-directory worst-paths congestion SIGNOFF_RUN=$(SIGNOFF_OUT) || result=1; \
	  exit $$result ) > $(BUILD)/own_checks.log 2>&1 & release_checks=$$!; \
	signoff run signoff/$(ECO_DESIGN).toml -j $(THREADS) --out $(ECO_SIGNOFF_OUT); \
	python3 flow/scripts/release_state.py $(ECO_SIGNOFF_OUT)/report.json --name $(ECO_DESIGN) || status=1; \
	wait $$release_checks || status=1; \
	( result=0; \
	  $(MAKE) --no-print-directory -k $(ECO_OWN_CHECKS) $(ECO_VARS) || result=1; \
	  $(MAKE) --no-print-directory eco-equivalence THREADS=$(THREADS) || result=1; \
	  $(MAKE) --no-print-directory worst-paths $(ECO_VARS) SIGNOFF_RUN=$(ECO_SIGNOFF_OUT) || result=1; \
	  $(MAKE) --no-print-directory eco-figures || result=1; \
	  exit $$result ) > $(ECO_BUILD)/own_checks.log 2>&1 & eco_checks=$$!; \
	signoff run signoff/$(TAPS2_DESIGN).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(TAPS2_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory own-checks-taps2 THREADS=$(THREADS) TAPS2_SIGNOFF_RUN=$(TAPS2_SIGNOFF_OUT) \
	  > $(TAPS2_BUILD)/own_checks.log 2>&1 & taps2_checks=$$!; \
	signoff run signoff/$(F150_DESIGN).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(F150_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory own-checks-f150 THREADS=$(THREADS) F150_SIGNOFF_RUN=$(F150_SIGNOFF_OUT) \
	  > $(F150_BUILD)/own_checks.log 2>&1 & f150_checks=$$!; \
	signoff run signoff/$(eco2_NAME).toml -j $(THREADS) --out $(ECO2_SIGNOFF_OUT); \
	python3 flow/scripts/release_state.py $(ECO2_SIGNOFF_OUT)/report.json --name $(eco2_NAME) || status=1; \
	wait $$eco_checks || status=1; \
	( result=0; \
	  $(call eco2_own_checks,eco2,$(ECO2_SIGNOFF_OUT)); \
	  $(MAKE) --no-print-directory eco2-bench-faults THREADS=$(THREADS) || result=1; \
	  exit $$result ) > $(eco2_BUILD)/own_checks.log 2>&1 & eco2_checks=$$!; \
	signoff run signoff/$(f150_eco2_NAME).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(F150_ECO2_SIGNOFF_OUT) || status=1; \
	wait $$taps2_checks || status=1; \
	wait $$f150_checks || status=1; \
	( result=0; \
	  $(call relayout_own_checks,f150-eco2,$(F150_ECO2_SIGNOFF_OUT)); \
	  $(MAKE) --no-print-directory f150-eco2-bench-faults-1.7 THREADS=$(THREADS) || result=1; \
	  exit $$result ) > $(f150_eco2_BUILD)/own_checks.log 2>&1 & f150_eco2_checks=$$!; \
	signoff run signoff/$(taps2_eco2_NAME).toml -j $(THREADS) $(TAPS2_ECO2_FLAGS) --out $(TAPS2_ECO2_SIGNOFF_OUT); \
	python3 flow/scripts/release_state.py $(TAPS2_ECO2_SIGNOFF_OUT)/report.json --name $(taps2_eco2_NAME) || status=1; \
	wait $$eco2_checks || status=1; \
	wait $$f150_eco2_checks || status=1; \
	( result=0; \
	  $(call relayout_own_checks,taps2-eco2,$(TAPS2_ECO2_SIGNOFF_OUT)); \
	  $(MAKE) --no-print-directory taps2-eco2-bench-faults taps2-eco2-bench-faults-1.7 THREADS=$(THREADS) || result=1; \
	  exit $$result ) > $(taps2_eco2_BUILD)/own_checks.log 2>&1 & taps2_eco2_checks=$$!; \
	signoff run signoff/$(RESPIN_NAME).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(RESPIN_SIGNOFF_OUT) || status=1; \
	wait $$taps2_eco2_checks || status=1; \
	( result=0; \
	  $(MAKE) --no-print-directory own-checks-respin THREADS=$(THREADS) RESPIN_SIGNOFF_RUN=$(RESPIN_SIGNOFF_OUT) \
	    || result=1; \
	  $(MAKE) --no-print-directory respin-bench-faults-1.7 THREADS=$(THREADS) || result=1; \
	  exit $$result ) > $(RESPIN_BUILD)/own_checks.log 2>&1 || status=1; \
	for log in $(BUILD)/own_checks.log $(ECO_BUILD)/own_checks.log $(TAPS2_BUILD)/own_checks.log \
	  $(F150_BUILD)/own_checks.log $(eco2_BUILD)/own_checks.log $(f150_eco2_BUILD)/own_checks.log \
	  $(taps2_eco2_BUILD)/own_checks.log $(RESPIN_BUILD)/own_checks.log; do \
	  echo "signoff: own checks ($$log)"; cat $$log; \
	done; \
	sha256sum -c $(LAYOUT_HASHES) || status=1; \
	echo "signoff: exit status $$status"; \
	exit $$status

# RELEASE
# The same rebuild and checks under the sign-off command's release bars for release 1.0, the derivative, the grade,
# and the grade's, the derivative's and the respin's fixed levels.
release: SIGNOFF_FLAGS := --release
release: SIGNOFF_OUT := build/signoff/release
release: ECO_SIGNOFF_OUT := build/signoff/release_eco1
release: TAPS2_SIGNOFF_OUT := build/signoff/release_taps2
release: F150_SIGNOFF_OUT := build/signoff/release_f150
release: ECO2_SIGNOFF_OUT := build/signoff/release_eco2
release: F150_ECO2_SIGNOFF_OUT := build/signoff/release_f150_eco2
release: TAPS2_ECO2_SIGNOFF_OUT := build/signoff/release_taps2_eco2
release: RESPIN_SIGNOFF_OUT := build/signoff/release_respin
release: signoff

# The ECO level's release state refuses a run with another item open, a pending row without a 'tool:' reason, and
# a run that left checks out. A wrong layout hash fails its comparison.
RELEASE_STATE_CASES := $(wildcard tests/cases/release_state/*.json)
.PHONY: release-state-fault layout-hashes-fault
release-state-fault:
	@for case in $(RELEASE_STATE_CASES); do \
	  if python3 flow/scripts/release_state.py $$case --name $(ECO_DESIGN); then \
	    echo "$@: $$case passed"; exit 1; \
	  fi; \
	done

layout-hashes-fault:
	@mkdir -p $(BUILD)/cases
	sed '1s/^./0/' $(LAYOUT_HASHES) > $(BUILD)/cases/layouts.sha256
	! cmp -s $(LAYOUT_HASHES) $(BUILD)/cases/layouts.sha256
	! sha256sum -c $(BUILD)/cases/layouts.sha256

OWN_CHECK_FAULTS += release-state-fault layout-hashes-fault ci-steps-fault flow-gates-fault

own-checks: $(OWN_CHECKS)
own-check-faults: $(OWN_CHECK_FAULTS)
