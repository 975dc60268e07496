REPORTS := $(BUILD)/reports

.PHONY: worst-paths worst-paths-fault congestion congestion-fault congestion-picture

# WORST PATHS
# The finished layout timed with the parasitics of a sign-off run, one corner a session. The layout is read as it
# stands and never rebuilt here, and it must be the one that the run judged.
SIGNOFF_RUN ?= build/signoff/$(DESIGN)
PATH_SESSIONS := func:slow func:fast shift:slow shift:fast
PATH_LISTS := func:slow:setup:5 func:fast:hold:5 shift:slow:setup:1 shift:fast:hold:1
signoff_corner = $(basename $(notdir $(firstword $(wildcard $(SIGNOFF_RUN)/parasitics/$(1)_*.spef))))

worst-paths:
	@for file in $(FINAL)/$(DESIGN).odb $(FINAL)/$(DESIGN).def $(SIGNOFF_RUN)/report.json; do \
	  test -f $$file || { echo "worst-paths: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(REPORTS)
	@rm -f $(REPORTS)/paths.* $(REPORTS)/worst_paths.*
	@for session in $(PATH_SESSIONS); do \
	  mode=$${session%:*}; corner=$${session#*:}; \
	  spef=$$(ls $(SIGNOFF_RUN)/parasitics/$${corner}_*.spef 2> /dev/null | head -1); \
	  test -n "$$spef" || { echo "worst-paths: no $$corner parasitics in $(SIGNOFF_RUN)"; exit 1; }; \
	  log=$(REPORTS)/paths.$$mode.$$corner.log; \
	  MODE=$$mode CORNER=$$corner SPEF=$$spef DB=$(FINAL)/$(DESIGN).odb OUT=$(REPORTS) \
	    $(call layout,flow/scripts/worst_paths.tcl,$$log) > /dev/null || { tail -20 $$log; exit 1; }; \
	  grep -h "^worst_paths:" $$log || { echo "worst-paths: no result in $$log"; exit 1; }; \
	done
	python3 flow/scripts/worst_paths.py --reports $(REPORTS) $(addprefix --list ,$(PATH_LISTS)) \
	  --signoff-report $(SIGNOFF_RUN)/report.json --def $(FINAL)/$(DESIGN).def \
	  --corner slow=$(call signoff_corner,slow) --corner fast=$(call signoff_corner,fast) \
	  --out $(REPORTS)/worst_paths.rst > $(REPORTS)/worst_paths.log || { grep -h FAIL $(REPORTS)/worst_paths.log; exit 1; }
	@tail -8 $(REPORTS)/worst_paths.rst

# Each case must fail the table with its own message. Arguments: case folder, message.
define path_case
	@if python3 flow/scripts/worst_paths.py --reports tests/cases/worst_paths/$(1) --list func:slow:setup:5 \
	     --out $(REPORTS)/cases/$(1).rst > $(REPORTS)/cases/$(1).log 2>&1; then \
	  echo "worst-paths-fault: the $(1) report passed"; exit 1; \
	fi
	@grep -h "FAIL.*$(2)" $(REPORTS)/cases/$(1).log || { cat $(REPORTS)/cases/$(1).log; exit 1; }
endef

worst-paths-fault:
	@mkdir -p $(REPORTS)/cases
	$(call path_case,truncated,ends inside a path)
	$(call path_case,empty,is empty)

# CONGESTION
# The router's table of the saved global routes, the demand of each gcell read from the route guides, and the
# most crowded places named by the floorplan feature under them.
congestion:
	@test -f $(GROUTE)/$(DESIGN).odb || { echo "congestion: $(GROUTE)/$(DESIGN).odb is missing"; exit 1; }
	@mkdir -p $(REPORTS)
	@rm -f $(REPORTS)/congestion.* $(REPORTS)/gcells.txt $(REPORTS)/features.txt $(REPORTS)/groute.def
	DB=$(GROUTE)/$(DESIGN).odb OUT=$(REPORTS) \
	  $(call layout,flow/scripts/congestion.tcl,$(REPORTS)/congestion.log) > /dev/null \
	  || { tail -20 $(REPORTS)/congestion.log; exit 1; }
	python3 flow/scripts/congestion.py --log $(REPORTS)/congestion.log --gcells $(REPORTS)/gcells.txt \
	  --features $(REPORTS)/features.txt --out $(REPORTS)/congestion.rpt

congestion-fault:
	@mkdir -p $(REPORTS)/cases
	@if python3 flow/scripts/congestion.py --log tests/cases/congestion/garbled_table.log \
	     --gcells /dev/null --features /dev/null \
	     --out $(REPORTS)/cases/congestion.rpt > $(REPORTS)/cases/congestion.log 2>&1; then \
	  echo "congestion-fault: the garbled table passed"; exit 1; \
	fi
	@grep -h "FAIL unparsed line in the router's table" $(REPORTS)/cases/congestion.log \
	  || { cat $(REPORTS)/cases/congestion.log; exit 1; }

# CONGESTION PICTURE
# The layout tool draws no picture, so OpenROAD draws the heat map from the gcells of the step above.
CONGESTION_PICTURE := doc/congestion.png
congestion-picture: congestion
	QT_QPA_PLATFORM=offscreen DEF=$(REPORTS)/groute.def GCELLS=$(REPORTS)/gcells.txt IMAGE=$(REPORTS)/congestion.png \
	  WIDTH=600 $(call open_timer,flow/scripts/congestion_picture.tcl) > $(REPORTS)/congestion_picture.log 2>&1 \
	  || { tail -20 $(REPORTS)/congestion_picture.log; exit 1; }
	@test -s $(REPORTS)/congestion.png || { echo "congestion-picture: no picture written"; exit 1; }
	cp $(REPORTS)/congestion.png $(CONGESTION_PICTURE)

# SLACK BY UNIT
# The placed layout at the slow corner, worst setup endpoint of each unit. A look at where a period binds, read by
# no stage.
UNIT_PREFIXES ?= u_ring_node u_regs u_playout u_segment_store u_evaluator u_timing_acc u_farrow u_nco u_cordic \
	u_gain u_predistorter u_lms u_passthrough

.PHONY: unit-slack
unit-slack: $(PLACE)/$(DESIGN).odb
	@mkdir -p $(REPORTS)
	DEF=$(PLACE)/$(DESIGN).def UNITS="$(UNIT_PREFIXES)" REPORT=$(REPORTS)/unit_slack.rpt \
	  $(OPENROAD) flow/scripts/unit_slack.tcl > $(REPORTS)/unit_slack.log 2>&1 || { tail -20 $(REPORTS)/unit_slack.log; exit 1; }
	@cat $(REPORTS)/unit_slack.rpt

# SRAM PATHS
# The routed layout at the slow corner: each SRAM port's clock lead and the worst setup slack of its pin groups,
# read data taken at the loads that it drives.
.PHONY: sram-paths
sram-paths:
	$(call require_file,$(FINAL_DEF))
	@mkdir -p $(REPORTS)
	DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF) REPORT=$(REPORTS)/sram_paths.rpt \
	  $(OPENROAD) flow/scripts/sram_paths.tcl > $(REPORTS)/sram_paths.log 2>&1 || { tail -20 $(REPORTS)/sram_paths.log; exit 1; }
	@cat $(REPORTS)/sram_paths.rpt
