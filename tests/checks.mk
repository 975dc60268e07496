# OWN CHECKS
# Each check has a target that runs it on the design and one that runs it on a
# deliberately broken copy, which must fail.

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_DIR := build/checks
DESIGN_JSON ?= design.json
RTL_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
BENCH_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench']['files']))")
# The benches instantiate the top that the design names, and the fault cases patch the copy of the RTL under
# SOURCE_ROOT (a derivative's patched sources).
DUT_DEFINE = +define+DUT_TOP=$(DESIGN)
SOURCE_ROOT ?= .
XPROP_FAULT_PATCH ?= tests/cases/xprop_skid_count_without_reset.patch
LATENCY_FAULT_PATCH ?= tests/cases/latency_extra_output_stage.patch
fault_patch = cd $(1) && patch -p1 --fuzz=0 --batch < $(abspath $(2))
FAULT_RTL = $(patsubst $(SOURCE_ROOT)/%,%,$(RTL_FILES))
KIT_MODELS := \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v

# FOUR-STATE SIMULATION AFTER RESET
.PHONY: check-xprop check-xprop-fault
check-xprop:
	mkdir -p $(CHECK_DIR)/xprop
	printf '%s\n' $(abspath $(RTL_FILES)) $(KIT_MODELS) $(abspath tests/xprop/padstow_ifr_xprop_tb.sv) $(DUT_DEFINE) > $(CHECK_DIR)/xprop/files.f
	$(call four_state_sim,$(CHECK_DIR)/xprop/files.f,padstow_ifr_xprop_tb,$(CHECK_DIR)/xprop/sim.log)
	grep -q '^XPROP PASS' $(CHECK_DIR)/xprop/sim.log

check-xprop-fault:
	rm -rf $(CHECK_DIR)/xprop_fault
	mkdir -p $(CHECK_DIR)/xprop_fault
	cp -r $(SOURCE_ROOT)/rtl $(CHECK_DIR)/xprop_fault/
	$(call fault_patch,$(CHECK_DIR)/xprop_fault,$(XPROP_FAULT_PATCH))
	printf '%s\n' $(addprefix $(abspath $(CHECK_DIR)/xprop_fault)/,$(FAULT_RTL)) $(KIT_MODELS) $(abspath tests/xprop/padstow_ifr_xprop_tb.sv) $(DUT_DEFINE) > $(CHECK_DIR)/xprop_fault/files.f
	! $(call four_state_sim,$(CHECK_DIR)/xprop_fault/files.f,padstow_ifr_xprop_tb,$(CHECK_DIR)/xprop_fault/sim.log)
	grep -q '^XPROP FAIL' $(CHECK_DIR)/xprop_fault/sim.log

# CHECK SETTINGS
ifndef DESIGN
include flow/config.mk
endif
ifndef four_state_sim
include tools/sim.mk
endif
ifndef gate_sim
include tools/checks_tools.mk
endif

CHECK_TIMEOUT ?= 1800
CHECK_STA := openroad -no_splash -no_init -threads 3 -exit
SYNTH_NETLIST ?= build/$(DESIGN)/synth/$(DESIGN).v
FINAL_NETLIST ?= build/$(DESIGN)/final/$(DESIGN).v
FINAL_DEF ?= build/$(DESIGN)/final/$(DESIGN).def
FINAL_SPEF ?= build/$(DESIGN)/final/$(DESIGN).spef
FINAL_CLOCK_TREE ?= 1
# Arguments that every bench run of the level carries besides its test, from the first run of its design file.
BENCH_LEVEL_ARGS := $(shell python3 -c "import json;print(' '.join(w for w in json.load(open('$(DESIGN_JSON)'))['bench']['plusargs'][0].split() if not w.startswith('+test=')))")
CORE_PERIOD := $(shell python3 -c "import json;print([c['period_ns'] for c in json.load(open('$(DESIGN_JSON)'))['clocks'] if c['port']=='clk'][0])")
NETLIST_LIBS := $(SLOW_LIB) $(MACRO_SLOW_LIBS)
SRAM_MODELS := $(filter $(KIT_REF)/sg13g2_sram/%,$(KIT_MODELS))
require_file = test -f $(1) || { echo "$@: $(1) is missing"; exit 1; }

# PLAYOUT LATENCY AND EVALUATION TIME
.PHONY: check-latency check-latency-fault
check-latency:
	mkdir -p $(CHECK_DIR)/latency
	printf '%s\n' $(abspath $(RTL_FILES)) $(KIT_MODELS) $(abspath tests/latency/padstow_ifr_latency_tb.sv) $(DUT_DEFINE) > $(CHECK_DIR)/latency/files.f
	timeout $(CHECK_TIMEOUT) $(call four_state_sim,$(CHECK_DIR)/latency/files.f,padstow_ifr_latency_tb,$(CHECK_DIR)/latency/sim.log)
	grep '^latency:' $(CHECK_DIR)/latency/sim.log
	grep -q '^LATENCY PASS' $(CHECK_DIR)/latency/sim.log

check-latency-fault:
	rm -rf $(CHECK_DIR)/latency_fault
	mkdir -p $(CHECK_DIR)/latency_fault
	cp -r $(SOURCE_ROOT)/rtl $(CHECK_DIR)/latency_fault/
	$(call fault_patch,$(CHECK_DIR)/latency_fault,$(LATENCY_FAULT_PATCH))
	printf '%s\n' $(addprefix $(abspath $(CHECK_DIR)/latency_fault)/,$(FAULT_RTL)) $(KIT_MODELS) $(abspath tests/latency/padstow_ifr_latency_tb.sv) $(DUT_DEFINE) > $(CHECK_DIR)/latency_fault/files.f
	! timeout $(CHECK_TIMEOUT) $(call four_state_sim,$(CHECK_DIR)/latency_fault/files.f,padstow_ifr_latency_tb,$(CHECK_DIR)/latency_fault/sim.log)
	grep -q '^LATENCY FAIL' $(CHECK_DIR)/latency_fault/sim.log

# PASS-THROUGH STAGES ON THE FINAL NETLIST
.PHONY: check-passthrough check-passthrough-fault
check-passthrough:
	$(call require_file,$(FINAL_NETLIST))
	mkdir -p $(CHECK_DIR)/passthrough
	python3 tests/passthrough/check_passthrough.py $(FINAL_NETLIST) $(NETLIST_LIBS) | tee $(CHECK_DIR)/passthrough/check.log
	grep -q '^PASSTHROUGH PASS' $(CHECK_DIR)/passthrough/check.log

check-passthrough-fault:
	$(call require_file,$(FINAL_NETLIST))
	rm -rf $(CHECK_DIR)/passthrough_fault
	mkdir -p $(CHECK_DIR)/passthrough_fault
	sed -f tests/cases/passthrough_one_stage.edit $(FINAL_NETLIST) > $(CHECK_DIR)/passthrough_fault/netlist.v
	! cmp -s $(FINAL_NETLIST) $(CHECK_DIR)/passthrough_fault/netlist.v
	! python3 tests/passthrough/check_passthrough.py $(CHECK_DIR)/passthrough_fault/netlist.v $(NETLIST_LIBS) > $(CHECK_DIR)/passthrough_fault/check.log
	cat $(CHECK_DIR)/passthrough_fault/check.log
	grep -q '^PASSTHROUGH FAIL' $(CHECK_DIR)/passthrough_fault/check.log

# ACCUMULATOR LOOP AS A SINGLE-CYCLE PATH
.PHONY: check-loop check-loop-fault
check-loop:
	$(call require_file,$(FINAL_DEF))
	mkdir -p $(CHECK_DIR)/loop
	SLOW_LIB="$(SLOW_LIB)" MACRO_SLOW_LIBS="$(MACRO_SLOW_LIBS)" TECH_LEF="$(TECH_LEF)" CELL_LEF="$(CELL_LEF)" \
	  MACRO_LEFS="$(MACRO_LEFS)" LAYER_RC="$(LAYER_RC)" DEF=$(FINAL_DEF) CLOCK_TREE_BUILT=$(FINAL_CLOCK_TREE) \
	  SPEF=$(wildcard $(FINAL_SPEF)) SDC_FILES="$(SDC)" CLOCK_PERIOD=$(CORE_PERIOD) REPORT=$(CHECK_DIR)/loop/accumulator_paths.rpt \
	  timeout $(CHECK_TIMEOUT) $(CHECK_STA) tests/loop/check_loop.tcl > $(CHECK_DIR)/loop/check.log 2>&1 \
	  || { grep -E '^loop:|^LOOP|Error' $(CHECK_DIR)/loop/check.log; exit 1; }
	grep -E '^loop:|^LOOP' $(CHECK_DIR)/loop/check.log
	grep -q '^LOOP PASS' $(CHECK_DIR)/loop/check.log

LOOP_CASES := tests/cases/loop_multicycle_on_clk.sdc tests/cases/loop_max_delay_on_accumulator.sdc
check-loop-fault:
	$(call require_file,$(FINAL_DEF))
	mkdir -p $(CHECK_DIR)/loop_fault
	for case in $(LOOP_CASES); do \
	  name=$$(basename $$case .sdc); \
	  if SLOW_LIB="$(SLOW_LIB)" MACRO_SLOW_LIBS="$(MACRO_SLOW_LIBS)" TECH_LEF="$(TECH_LEF)" CELL_LEF="$(CELL_LEF)" \
	       MACRO_LEFS="$(MACRO_LEFS)" LAYER_RC="$(LAYER_RC)" DEF=$(FINAL_DEF) CLOCK_TREE_BUILT=$(FINAL_CLOCK_TREE) \
	       SPEF=$(wildcard $(FINAL_SPEF)) SDC_FILES="$(SDC) $$case" CLOCK_PERIOD=$(CORE_PERIOD) \
	       REPORT=$(CHECK_DIR)/loop_fault/$$name.rpt \
	       timeout $(CHECK_TIMEOUT) $(CHECK_STA) tests/loop/check_loop.tcl > $(CHECK_DIR)/loop_fault/$$name.log 2>&1; then \
	    echo "$@: $$name passed the check"; exit 1; \
	  fi; \
	  grep -q '^LOOP FAIL' $(CHECK_DIR)/loop_fault/$$name.log || { echo "$@: $$name did not run"; exit 1; }; \
	  echo "$@: $$name fails as it should:"; grep -m 3 'FAULT' $(CHECK_DIR)/loop_fault/$$name.log; \
	done

# SCAN SHIFT THROUGH EVERY CHAIN
# Cells are built from the slow Liberty, whose flops take their new value only after the clock edge, so a bit
# cannot race through two flops at one edge behind the zero-delay buffers of the clock tree.
.PHONY: check-scan-shift check-scan-shift-fault
define scan_shift
	mkdir -p $(2)
	yosys -q -p "read_liberty -ignore_miss_func $(SLOW_LIB); write_verilog -noattr $(abspath $(2))/cells.v"
	python3 tests/scan/chain_lengths.py $(1) $(NETLIST_LIBS) --plusargs $(2)/chains.f | tee $(2)/chains.log
	printf '%s\n' $(abspath $(2))/cells.v $(abspath tests/scan/clock_gate_cells.v) $(SRAM_MODELS) \
	  $(abspath $(1)) $(abspath tests/scan/padstow_ifr_scan_tb.sv) $(DUT_DEFINE) > $(2)/files.f
	cat $(2)/chains.f >> $(2)/files.f
endef

check-scan-shift:
	$(call require_file,$(FINAL_NETLIST))
	$(call scan_shift,$(FINAL_NETLIST),$(CHECK_DIR)/scan)
	timeout $(CHECK_TIMEOUT) $(call gate_sim,$(CHECK_DIR)/scan/files.f,padstow_ifr_scan_tb,$(CHECK_DIR)/scan/sim.log)
	grep -E '^chain [0-9]+: .*compared|^SCAN' $(CHECK_DIR)/scan/sim.log
	grep -q '^SCAN PASS' $(CHECK_DIR)/scan/sim.log

check-scan-shift-fault:
	$(call require_file,$(FINAL_NETLIST))
	rm -rf $(CHECK_DIR)/scan_fault
	mkdir -p $(CHECK_DIR)/scan_fault
	sed -f tests/cases/scan_enable_tied_low.edit $(FINAL_NETLIST) > $(CHECK_DIR)/scan_fault/netlist.v
	! cmp -s $(FINAL_NETLIST) $(CHECK_DIR)/scan_fault/netlist.v
	$(call scan_shift,$(CHECK_DIR)/scan_fault/netlist.v,$(CHECK_DIR)/scan_fault)
	! timeout $(CHECK_TIMEOUT) $(call gate_sim,$(CHECK_DIR)/scan_fault/files.f,padstow_ifr_scan_tb,$(CHECK_DIR)/scan_fault/sim.log)
	grep -E '^chain [0-9]+: .*compared|^SCAN' $(CHECK_DIR)/scan_fault/sim.log
	grep -q '^SCAN FAIL' $(CHECK_DIR)/scan_fault/sim.log

# LOADS OF THE TEST MODE PORT
# A capture is timed by the functional mode only while scan_mode holds clock gates open and bypasses the reset
# synchronizers, so every other load of it fails the check.
.PHONY: check-scan-mode check-scan-mode-fault
SCAN_MODE_FAULT_EDIT := tests/cases/scan_mode/ring_node_copy_on_scan_mode.edit

check-scan-mode:
	$(call require_file,$(FINAL_NETLIST))
	mkdir -p $(CHECK_DIR)/scan_mode
	python3 tests/scan/scan_mode_loads.py $(FINAL_NETLIST) $(NETLIST_LIBS) | tee $(CHECK_DIR)/scan_mode/check.log
	grep -q '^SCAN MODE PASS' $(CHECK_DIR)/scan_mode/check.log

check-scan-mode-fault:
	$(call require_file,$(FINAL_NETLIST))
	rm -rf $(CHECK_DIR)/scan_mode_fault
	mkdir -p $(CHECK_DIR)/scan_mode_fault
	sed -f $(SCAN_MODE_FAULT_EDIT) $(FINAL_NETLIST) > $(CHECK_DIR)/scan_mode_fault/netlist.v
	! cmp -s $(FINAL_NETLIST) $(CHECK_DIR)/scan_mode_fault/netlist.v
	! python3 tests/scan/scan_mode_loads.py $(CHECK_DIR)/scan_mode_fault/netlist.v $(NETLIST_LIBS) \
	  > $(CHECK_DIR)/scan_mode_fault/check.log
	cat $(CHECK_DIR)/scan_mode_fault/check.log
	grep -q '^SCAN MODE FAIL: u_ring_node\.u_core_reset_sync\.stage1.*/D .*unknown kind' $(CHECK_DIR)/scan_mode_fault/check.log

# FOUR-STATE SIMULATION OF THE SYNTHESIZED NETLIST
.PHONY: check-xprop-netlist check-xprop-netlist-fault
check-xprop-netlist:
	$(call require_file,$(SYNTH_NETLIST))
	mkdir -p $(CHECK_DIR)/xprop_netlist
	printf '%s\n' $(KIT_MODELS) $(abspath $(SYNTH_NETLIST)) $(abspath tests/xprop/padstow_ifr_xprop_tb.sv) $(DUT_DEFINE) > $(CHECK_DIR)/xprop_netlist/files.f
	timeout $(CHECK_TIMEOUT) $(call gate_sim,$(CHECK_DIR)/xprop_netlist/files.f,padstow_ifr_xprop_tb,$(CHECK_DIR)/xprop_netlist/sim.log)
	grep -q '^XPROP PASS' $(CHECK_DIR)/xprop_netlist/sim.log

check-xprop-netlist-fault:
	$(call require_file,$(SYNTH_NETLIST))
	rm -rf $(CHECK_DIR)/xprop_netlist_fault
	mkdir -p $(CHECK_DIR)/xprop_netlist_fault
	sed -f tests/cases/xprop_netlist_skid_count_without_reset.edit $(SYNTH_NETLIST) > $(CHECK_DIR)/xprop_netlist_fault/netlist.v
	! cmp -s $(SYNTH_NETLIST) $(CHECK_DIR)/xprop_netlist_fault/netlist.v
	printf '%s\n' $(KIT_MODELS) $(abspath $(CHECK_DIR)/xprop_netlist_fault/netlist.v) $(abspath tests/xprop/padstow_ifr_xprop_tb.sv) $(DUT_DEFINE) > $(CHECK_DIR)/xprop_netlist_fault/files.f
	! timeout $(CHECK_TIMEOUT) $(call gate_sim,$(CHECK_DIR)/xprop_netlist_fault/files.f,padstow_ifr_xprop_tb,$(CHECK_DIR)/xprop_netlist_fault/sim.log)
	grep -q '^XPROP FAIL' $(CHECK_DIR)/xprop_netlist_fault/sim.log

# SNAPSHOT READ WINDOW
# The testbench's segments run with every TIMEBASE_SNAP_LO read moved by two slots before it is judged. The read
# window check must reject the first snapshot.
.PHONY: check-snapshot-fault
check-snapshot-fault:
	mkdir -p $(CHECK_DIR)/snapshot_fault
	printf '%s\n' $(abspath $(RTL_FILES)) $(KIT_MODELS) $(abspath $(BENCH_FILES)) \
	  +test=segments +snapshot_skew=2 +period_ns=$(CORE_PERIOD) $(BENCH_LEVEL_ARGS) > $(CHECK_DIR)/snapshot_fault/files.f
	! timeout $(CHECK_TIMEOUT) $(call four_state_sim,$(CHECK_DIR)/snapshot_fault/files.f,padstow_ifr_tb,$(CHECK_DIR)/snapshot_fault/sim.log)
	grep -m1 "TIMEBASE_SNAP_LO read at" $(CHECK_DIR)/snapshot_fault/sim.log

# HELD SEGMENT ACCESS TIMING
# The derivative's segments run with every judged response header moved one ring edge late. The bound on a segment
# access held by an evaluation must reject it.
.PHONY: check-held-access-fault
check-held-access-fault:
	mkdir -p $(CHECK_DIR)/held_access_fault
	printf '%s\n' $(abspath $(RTL_FILES)) $(KIT_MODELS) $(abspath $(BENCH_FILES)) \
	  +test=segments +held_skew=1 +period_ns=7.27 > $(CHECK_DIR)/held_access_fault/files.f
	! timeout $(CHECK_TIMEOUT) $(call four_state_sim,$(CHECK_DIR)/held_access_fault/files.f,padstow_ifr_tb,$(CHECK_DIR)/held_access_fault/sim.log)
	grep -m1 "held segment .* after edge" $(CHECK_DIR)/held_access_fault/sim.log

# SRAM PIN RESET AGAINST THE CORE RESET
# At the levels with the SRAM pin reset, on the final layout at either corner with the views' parasitics: a fall of
# rst_n that its second stage misses at an edge must not yet have reached the data pins of the registers on that
# reset at that edge, and the paths from that reset through the clears of those registers to the SRAM inputs must
# meet setup and hold under the hand-off constraints. Release 1.0's layout, which has no such reset, and a margin of
# 5 ns must each fail.
RACE_MARGIN ?= 0
.PHONY: check-sram-reset-race check-sram-reset-race-fault
check-sram-reset-race:
	$(call require_file,$(FINAL_DEF))
	mkdir -p $(CHECK_DIR)/sram_reset_race
	@status=0; \
	for corner in slow fast; do \
	  for part in race clear; do \
	    log=$(CHECK_DIR)/sram_reset_race/$$part.$$corner.log; \
	    SLOW_LIB="$(SLOW_LIB)" FAST_LIB="$(FAST_LIB)" MACRO_SLOW_LIBS="$(MACRO_SLOW_LIBS)" \
	      MACRO_FAST_LIBS="$(MACRO_FAST_LIBS)" TECH_LEF="$(TECH_LEF)" CELL_LEF="$(CELL_LEF)" MACRO_LEFS="$(MACRO_LEFS)" \
	      DEF=$(FINAL_DEF) SPEF=$(BUILD)/views/$(DESIGN)_$$corner.spef \
	      HANDOFF_SDC=$(BUILD)/views/$(DESIGN)_func_$$corner.sdc CORNER=$$corner RACE_MARGIN=$(RACE_MARGIN) \
	      timeout $(CHECK_TIMEOUT) $(CHECK_STA) tests/resets/sram_reset_$$part.tcl > $$log 2>&1 || status=1; \
	    grep -h "^sram_reset_$$part:" $$log || { echo "check-sram-reset-race: $$part $$corner left no result, see $$log"; \
	      status=1; }; \
	  done; \
	done; \
	exit $$status

check-sram-reset-race-fault:
	mkdir -p $(CHECK_DIR)/sram_reset_race_fault
	! $(MAKE) --no-print-directory check-sram-reset-race BUILD=build/padstow_ifr DESIGN=padstow_ifr \
	  FINAL_DEF=build/padstow_ifr/final/padstow_ifr.def CHECK_DIR=$(CHECK_DIR)/sram_reset_race_fault/release_1_0 \
	  > $(CHECK_DIR)/sram_reset_race_fault/release_1_0.log 2>&1
	test $$(grep -c "has no SRAM pin reset" $(CHECK_DIR)/sram_reset_race_fault/release_1_0.log) -eq 4
	! $(MAKE) --no-print-directory check-sram-reset-race RACE_MARGIN=5 \
	  CHECK_DIR=$(CHECK_DIR)/sram_reset_race_fault/margin > $(CHECK_DIR)/sram_reset_race_fault/margin.log 2>&1
	grep -m1 "is below 5 ns" $(CHECK_DIR)/sram_reset_race_fault/margin.log
