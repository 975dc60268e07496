# ROUTE ENSEMBLE
# Fresh global routes of release 1.2's derivative and of release 1.5's ECO on it, each as built and with each of a
# set of one-gate moves far from the channel mouths, and the gcell edges over capacity in each route, over the die
# and at the mouths of channels A and B. `make groute-ensemble` writes build/groute_ensemble/summary.txt.
ENSEMBLE_DIR := build/groute_ensemble
ENSEMBLE_LAYOUTS := release-1.2 eco-1.5

# The layouts are named by their full paths, which no rule makes, so that nothing here can rebuild them.
ENSEMBLE_DB_release-1.2 = $(abspath $(taps2_eco2_START)/$(taps2_eco2_DESIGN).odb)
ENSEMBLE_DB_eco-1.5 = $(abspath $(taps2_eco2_BUILD)/final/$(taps2_eco2_DESIGN).odb)

# Each move takes the logic cell whose centre is nearest one of 16 points spaced evenly from x 250 to 880 um at
# y 1,200 um, among the cells that both layouts hold with the same name, master and place, moves it 3 um east and
# legalises it alone.
ENSEMBLE_MOVES := 16
ENSEMBLE_X_FIRST := 250
ENSEMBLE_X_LAST := 880
ENSEMBLE_Y := 1200
ENSEMBLE_SHIFT := 3
ENSEMBLE_CASES := as-built $(shell seq -f 'move%02g' 1 $(ENSEMBLE_MOVES))
ENSEMBLE_ROUTES := $(foreach layout,$(ENSEMBLE_LAYOUTS),$(foreach case,$(ENSEMBLE_CASES),\
	$(ENSEMBLE_DIR)/$(layout)/$(case)/gcells.txt))

# Every route runs on the same thread count whatever THREADS says, so that the ensemble repeats exactly.
ENSEMBLE_THREADS := 4
$(ENSEMBLE_DIR)/%: override THREADS := $(ENSEMBLE_THREADS)
groute-ensemble groute-ensemble-fault: override THREADS := $(ENSEMBLE_THREADS)

ENSEMBLE_ZONES = $(filter channel-A-mouth=% channel-B-mouth=%,$(taps2_eco2_SPARE_ZONES))
ENSEMBLE_SCRIPTS := flow/scripts/ensemble_move.tcl flow/scripts/eco_groute.tcl flow/scripts/eco_layers.tcl \
	flow/scripts/congestion.tcl

.PHONY: groute-ensemble groute-ensemble-fault

define ensemble_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new && printf '%s\n' $(2) >> $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

$(ENSEMBLE_DIR)/stamps/moves: FORCE
	$(call ensemble_stamp,$(foreach layout,$(ENSEMBLE_LAYOUTS),$(ENSEMBLE_DB_$(layout))) \
	  flow/scripts/ensemble_cells.tcl flow/scripts/ensemble_pick.py,\
	  "$(ENSEMBLE_MOVES) $(ENSEMBLE_X_FIRST) $(ENSEMBLE_X_LAST) $(ENSEMBLE_Y)")

$(ENSEMBLE_DIR)/stamps/routes: FORCE
	$(call ensemble_stamp,$(ENSEMBLE_DB_release-1.2) $(ENSEMBLE_DB_eco-1.5) $(ENSEMBLE_SCRIPTS),\
	  "$(ENSEMBLE_THREADS) $(ENSEMBLE_SHIFT) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)")

# MOVES
$(ENSEMBLE_DIR)/moves.txt: $(ENSEMBLE_DIR)/stamps/moves
	@for pair in $(foreach layout,$(ENSEMBLE_LAYOUTS),$(layout)=$(ENSEMBLE_DB_$(layout))); do \
	  layout=$${pair%%=*}; db=$${pair#*=}; \
	  test -f $$db || { echo "groute-ensemble: FAIL no layout for $$layout at $$db"; exit 1; }; \
	  DB=$$db OUT=$(ENSEMBLE_DIR)/cells_$$layout.txt \
	    $(call layout,flow/scripts/ensemble_cells.tcl,$(ENSEMBLE_DIR)/cells_$$layout.log) > /dev/null \
	    || { tail -20 $(ENSEMBLE_DIR)/cells_$$layout.log; exit 1; }; \
	done
	python3 flow/scripts/ensemble_pick.py \
	  $(foreach layout,$(ENSEMBLE_LAYOUTS),--cells $(ENSEMBLE_DIR)/cells_$(layout).txt) \
	  --count $(ENSEMBLE_MOVES) --x $(ENSEMBLE_X_FIRST) $(ENSEMBLE_X_LAST) --y $(ENSEMBLE_Y) --out $@

# ROUTES
# One folder a route, named by layout and case. Only the gcell table and the logs are kept.
$(ENSEMBLE_DIR)/%/gcells.txt: $(ENSEMBLE_DIR)/stamps/routes $(ENSEMBLE_DIR)/moves.txt
	@rm -rf $(@D) && mkdir -p $(@D)
	@test -f "$(ENSEMBLE_DB_$(*D))" \
	  || { echo "groute-ensemble: FAIL no layout for $(*D) at $(ENSEMBLE_DB_$(*D))"; exit 1; }
	@db=$(ENSEMBLE_DB_$(*D)); \
	if [ $(*F) != as-built ]; then \
	  cell=$$(awk '$$1 == "$(*F)" { print $$2 }' $(ENSEMBLE_DIR)/moves.txt); \
	  test -n "$$cell" || { echo "groute-ensemble: FAIL $(*F) is not in $(ENSEMBLE_DIR)/moves.txt"; exit 1; }; \
	  DB=$$db ENSEMBLE_CELL=$$cell ENSEMBLE_SHIFT=$(ENSEMBLE_SHIFT) OUT=$(@D) \
	    $(call layout,flow/scripts/ensemble_move.tcl,$(@D)/move.log) > /dev/null \
	    || { tail -20 $(@D)/move.log; exit 1; }; \
	  db=$(@D)/moved.odb; \
	fi; \
	DB=$$db OUT=$(@D) $(call layout,flow/scripts/eco_groute.tcl,$(@D)/groute.log) > /dev/null \
	  || { tail -20 $(@D)/groute.log; echo "groute-ensemble: FAIL the route of $*"; exit 1; }; \
	DB=$(@D)/groute.odb OUT=$(@D) $(call layout,flow/scripts/congestion.tcl,$(@D)/congestion.log) > /dev/null \
	  || { tail -20 $(@D)/congestion.log; rm -f $@; echo "groute-ensemble: FAIL the gcell table of $*"; exit 1; }
	@rm -f $(@D)/moved.odb $(@D)/groute.odb $(@D)/groute.def $(@D)/features.txt
	@echo "groute-ensemble: $* $$(grep -h '^ensemble_move:' $(@D)/move.log 2>/dev/null | cut -d' ' -f3-)"

# SUMMARY
ensemble_summary = python3 flow/scripts/ensemble_summary.py $(foreach layout,$(1),--layout $(layout)=$(2)/$(layout)) \
	--cases "$(ENSEMBLE_CASES)" --moves $(ENSEMBLE_DIR)/moves.txt $(addprefix --zone ,$(ENSEMBLE_ZONES)) --out $(3)

groute-ensemble: $(ENSEMBLE_ROUTES)
	@test -n "$(ENSEMBLE_ZONES)" \
	  || { echo "groute-ensemble: FAIL no channel mouth zones in taps2_eco2_SPARE_ZONES"; exit 1; }
	$(call ensemble_summary,$(ENSEMBLE_LAYOUTS),$(ENSEMBLE_DIR),$(ENSEMBLE_DIR)/summary.txt)

# FAULT CASES
# Release 1.2's routes with one table cut short at a line end, one table missing and one congestion log that stops
# before the script's last line. The summary must fail on each, for that reason.
ENSEMBLE_CASES_DIR := $(ENSEMBLE_DIR)/cases
ENSEMBLE_FAULTS := truncated:"gcells of Metal5, the congestion script wrote" missing:"gcells.txt is missing" \
	unfinished:"did not finish"

groute-ensemble-fault: $(filter $(ENSEMBLE_DIR)/release-1.2/%,$(ENSEMBLE_ROUTES))
	@rm -rf $(ENSEMBLE_CASES_DIR)
	@for fault in truncated missing unfinished; do \
	  mkdir -p $(ENSEMBLE_CASES_DIR)/$$fault/release-1.2; \
	  for case in $(ENSEMBLE_CASES); do \
	    ln -s $(abspath $(ENSEMBLE_DIR))/release-1.2/$$case $(ENSEMBLE_CASES_DIR)/$$fault/release-1.2/$$case; \
	  done; \
	  rm $(ENSEMBLE_CASES_DIR)/$$fault/release-1.2/move08; \
	  mkdir $(ENSEMBLE_CASES_DIR)/$$fault/release-1.2/move08; \
	  cp $(ENSEMBLE_DIR)/release-1.2/move08/congestion.log $(ENSEMBLE_CASES_DIR)/$$fault/release-1.2/move08/; \
	done
	@head -n -1000 $(ENSEMBLE_DIR)/release-1.2/move08/gcells.txt \
	  > $(ENSEMBLE_CASES_DIR)/truncated/release-1.2/move08/gcells.txt
	@cp $(ENSEMBLE_DIR)/release-1.2/move08/gcells.txt $(ENSEMBLE_CASES_DIR)/unfinished/release-1.2/move08/
	@grep -v '^congestion: ' $(ENSEMBLE_DIR)/release-1.2/move08/congestion.log \
	  > $(ENSEMBLE_CASES_DIR)/unfinished/release-1.2/move08/congestion.log
	@for fault in $(ENSEMBLE_FAULTS); do \
	  name=$${fault%%:*}; reason=$${fault#*:}; \
	  if $(call ensemble_summary,release-1.2,$(ENSEMBLE_CASES_DIR)/$$name,$(ENSEMBLE_CASES_DIR)/$$name/summary.txt) \
	      > $(ENSEMBLE_CASES_DIR)/$$name.log 2>&1; then \
	    echo "groute-ensemble-fault: the $$name table passed"; exit 1; \
	  fi; \
	  grep -q "FAIL.*$$reason" $(ENSEMBLE_CASES_DIR)/$$name.log \
	    || { cat $(ENSEMBLE_CASES_DIR)/$$name.log; \
	         echo "groute-ensemble-fault: the $$name case failed for another reason"; exit 1; }; \
	  echo "groute-ensemble-fault: the $$name case fails as it should:" \
	    "$$(grep -h FAIL $(ENSEMBLE_CASES_DIR)/$$name.log)"; \
	done
