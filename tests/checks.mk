# OWN CHECKS
# Each check has a target that runs it on the design and one that runs it on a
# deliberately broken copy, which must fail.

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_DIR := build/checks
RTL_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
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
	printf '%s\n' $(abspath $(RTL_FILES)) $(KIT_MODELS) $(abspath tests/xprop/padstow_ifr_xprop_tb.sv) > $(CHECK_DIR)/xprop/files.f
	$(call four_state_sim,$(CHECK_DIR)/xprop/files.f,padstow_ifr_xprop_tb,$(CHECK_DIR)/xprop/sim.log)
	grep -q '^XPROP PASS' $(CHECK_DIR)/xprop/sim.log

check-xprop-fault:
	rm -rf $(CHECK_DIR)/xprop_fault
	mkdir -p $(CHECK_DIR)/xprop_fault
	cp -r rtl $(CHECK_DIR)/xprop_fault/
	cd $(CHECK_DIR)/xprop_fault && patch -p1 < $(abspath tests/cases/xprop_skid_count_without_reset.patch)
	printf '%s\n' $(addprefix $(abspath $(CHECK_DIR)/xprop_fault)/,$(RTL_FILES)) $(KIT_MODELS) $(abspath tests/xprop/padstow_ifr_xprop_tb.sv) > $(CHECK_DIR)/xprop_fault/files.f
	! $(call four_state_sim,$(CHECK_DIR)/xprop_fault/files.f,padstow_ifr_xprop_tb,$(CHECK_DIR)/xprop_fault/sim.log)
	grep -q '^XPROP FAIL' $(CHECK_DIR)/xprop_fault/sim.log
