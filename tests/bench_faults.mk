# BENCH FAULT CASES
# The bench of a release 1.4 or 1.5 level runs on copies of the level's sources that undo one half of its fix, and
# on the RTL released before the fix. Each copy must fail the bench in its loads run, on a failed check or
# assertion there. A copy that does not build, a sign-off that cannot run or fails for another reason, and a
# loads run that crashes or times out all fail the target.
# Release 1.7's bench runs on each level's sources without the level's release 1.7 RTL patch. Such a copy must fail
# the resets run on a pin rule of an SRAM wrapper and the lms run on the SWAP case.

BENCH_FAULT_JOBS ?= $(THREADS)

# The runs that a case must fail, loads unless the case names others, and the failed check that each run's log must
# show.
bench_fault_runs = $(or $($(1)_$(2)_RUNS),loads)
bench_fault_check_loads := Assertion failed
bench_fault_check_resets := Assertion failed in [^ ]*_ram\.[a-z_]*pins_[a-z_]*:
bench_fault_check_lms := Assertion failed in [^ ]*: bench: SWAP at E = [^:]*: REF_DROPPED rose by

# Each case names the RTL patches that follow the level's released patches, from the level's own patch on.
taps2_eco2_BENCH_FAULTS := release_1_2 pending_cleared_by_load swap_flip_ungated
taps2_eco2_release_1_2 :=
taps2_eco2_pending_cleared_by_load := taps2_eco2/rtl.patch tests/cases/taps2_eco2/pending_cleared_by_load.patch
taps2_eco2_swap_flip_ungated := taps2_eco2/rtl.patch tests/cases/taps2_eco2/swap_flip_ungated.patch

eco2_BENCH_FAULTS := release_1_1 pending_cleared_by_load swap_flip_ungated
eco2_release_1_1 :=
eco2_pending_cleared_by_load := eco2/rtl.patch tests/cases/eco2/pending_cleared_by_load.patch
eco2_swap_flip_ungated := eco2/rtl.patch tests/cases/eco2/swap_flip_ungated.patch

# The model and bench patches of each level, which every copy of it takes. The respin has none before release 1.7.
eco2_OWN_PATCHES := eco2/model.patch eco2/tb.patch
taps2_eco2_OWN_PATCHES := taps2_eco2/model.patch taps2_eco2/tb.patch
f150_eco2_OWN_PATCHES := f150_eco2/model.patch f150_eco2/tb.patch
respin_OWN_PATCHES :=

# The respin's names, as the define reads them for a level.
respin_BUILD = $(RESPIN_BUILD)
respin_NAME = $(RESPIN_NAME)
respin_BEFORE = $(filter-out respin/%,$(RESPIN_PATCHES))

# Release 1.7: each level's released RTL with the release's bench, and its model patch where it has one.
respin_release_1_6 = $(wildcard respin/model-1.7.patch) respin/tb-1.7.patch
respin_release_1_6_RUNS := resets lms
taps2_eco2_release_1_5 = taps2_eco2/rtl.patch $(wildcard taps2_eco2/model-1.7.patch) taps2_eco2/tb-1.7.patch
taps2_eco2_release_1_5_RUNS := resets lms
f150_eco2_release_1_4 = f150_eco2/rtl.patch $(wildcard f150_eco2/model-1.7.patch) f150_eco2/tb-1.7.patch
f150_eco2_release_1_4_RUNS := resets lms

# $(1) level, $(2) case. The copy is built as the level's sources stage builds its own, with the level's model and
# bench patches, and its design file and sign-off configuration are the level's with the copy's paths.
define bench_fault
	@echo "$@: $(2)"
	rm -rf $($(1)_BUILD)/bench_faults/$(2)
	mkdir -p $($(1)_BUILD)/bench_faults/$(2)/src
	cp -r rtl model tb $($(1)_BUILD)/bench_faults/$(2)/src/
	@for patch in $($(1)_BEFORE) $($(1)_OWN_PATCHES) $($(1)_$(2)); do \
	  patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $($(1)_BUILD)/bench_faults/$(2)/src < $$patch > /dev/null \
	    || { echo "$@: $$patch does not apply to the copy for $(2)"; exit 1; }; \
	done
	sed 's#$($(1)_BUILD)/src/#$($(1)_BUILD)/bench_faults/$(2)/src/#g' $(1)/design.json \
	  > $($(1)_BUILD)/bench_faults/$(2)/design.json
	! grep -q '$($(1)_BUILD)/src/' $($(1)_BUILD)/bench_faults/$(2)/design.json
	sed 's#^design = .*#design = "$($(1)_BUILD)/bench_faults/$(2)/design.json"#' signoff/$($(1)_NAME).toml \
	  > $($(1)_BUILD)/bench_faults/$(2)/$(2).toml
	@status=0; \
	signoff run $($(1)_BUILD)/bench_faults/$(2)/$(2).toml --only design,bench -j $(BENCH_FAULT_JOBS) \
	  --out $($(1)_BUILD)/bench_faults/$(2)/signoff > $($(1)_BUILD)/bench_faults/$(2)/signoff.log 2>&1 || status=$$?; \
	test $$status -eq 1 || { echo "$@: $(2): sign-off exited $$status, not with a failure"; exit 1; }; \
	grep -q '^PASS  design' $($(1)_BUILD)/bench_faults/$(2)/signoff.log \
	  || { echo "$@: $(2): the design check did not pass"; exit 1; }; \
	grep -q '^FAIL  bench' $($(1)_BUILD)/bench_faults/$(2)/signoff.log \
	  || { echo "$@: $(2): the bench did not fail"; exit 1; }; \
	test -x $($(1)_BUILD)/bench_faults/$(2)/signoff/bench/obj/bench \
	  || { echo "$@: $(2): the bench was not built"; exit 1; }
	$(foreach run,$(call bench_fault_runs,$(1),$(2)),$(call bench_fault_run,$(1),$(2),$(run)))
	@echo "$@: $(2), runs that failed:"; \
	grep '^ *fail run/' $($(1)_BUILD)/bench_faults/$(2)/signoff.log | sed 's/: .*//; s/^ */  /'

endef

# $(1) level, $(2) case, $(3) run. A run whose plusargs carry more than the test has them after a comma in its name.
define bench_fault_run
	@log=$$(ls $($(1)_BUILD)/bench_faults/$(2)/signoff/bench/run.test=$(3).log \
	  $($(1)_BUILD)/bench_faults/$(2)/signoff/bench/run.test=$(3),*.log 2>/dev/null | head -1); \
	test -n "$$log" || { echo "$@: $(2): the $(3) run left no log"; exit 1; }; \
	! grep -q '^BENCH PASS' $$log || { echo "$@: $(2): the $(3) run passed"; exit 1; }; \
	grep -q '$(bench_fault_check_$(3))' $$log \
	  || { echo "$@: $(2): the $(3) run did not fail on its check"; grep -m 1 'Assertion failed' $$log | cut -c 1-240; \
	       exit 1; }; \
	echo "$@: $(2) fails the $(3) run:"; \
	grep -m 1 '$(bench_fault_check_$(3))' $$log | cut -c 1-240

endef

.PHONY: taps2-eco2-bench-faults eco2-bench-faults respin-bench-faults-1.7 taps2-eco2-bench-faults-1.7 \
	f150-eco2-bench-faults-1.7
taps2-eco2-bench-faults:
	$(foreach case,$(taps2_eco2_BENCH_FAULTS),$(call bench_fault,taps2_eco2,$(case)))

eco2-bench-faults:
	$(foreach case,$(eco2_BENCH_FAULTS),$(call bench_fault,eco2,$(case)))

respin-bench-faults-1.7:
	$(call bench_fault,respin,release_1_6)

taps2-eco2-bench-faults-1.7:
	$(call bench_fault,taps2_eco2,release_1_5)

f150-eco2-bench-faults-1.7:
	$(call bench_fault,f150_eco2,release_1_4)
