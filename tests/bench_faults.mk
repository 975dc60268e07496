# BENCH FAULT CASES
# The bench of a release 1.4 or 1.5 level runs on copies of the level's sources that undo one half of its fix, and
# on the RTL released before the fix. Each copy must fail the bench in its loads run, on a failed check or
# assertion there. A copy that does not build, a sign-off that cannot run or fails for another reason, and a
# loads run that crashes or times out all fail the target.

BENCH_FAULT_JOBS ?= $(THREADS)

# Each case names the RTL patches that follow the level's released patches, from the level's own patch on.
taps2_eco2_BENCH_FAULTS := release_1_2 pending_cleared_by_load swap_flip_ungated
taps2_eco2_release_1_2 :=
taps2_eco2_pending_cleared_by_load := taps2_eco2/rtl.patch tests/cases/taps2_eco2/pending_cleared_by_load.patch
taps2_eco2_swap_flip_ungated := taps2_eco2/rtl.patch tests/cases/taps2_eco2/swap_flip_ungated.patch

eco2_BENCH_FAULTS := release_1_1 pending_cleared_by_load swap_flip_ungated
eco2_release_1_1 :=
eco2_pending_cleared_by_load := eco2/rtl.patch tests/cases/eco2/pending_cleared_by_load.patch
eco2_swap_flip_ungated := eco2/rtl.patch tests/cases/eco2/swap_flip_ungated.patch

# $(1) level, $(2) case. The copy is built as the level's sources stage builds its own, with the level's model and
# bench patches, and its design file and sign-off configuration are the level's with the copy's paths.
define bench_fault
	@echo "$@: $(2)"
	rm -rf $($(1)_BUILD)/bench_faults/$(2)
	mkdir -p $($(1)_BUILD)/bench_faults/$(2)/src
	cp -r rtl model tb $($(1)_BUILD)/bench_faults/$(2)/src/
	@for patch in $($(1)_BEFORE) $(1)/model.patch $(1)/tb.patch $($(1)_$(2)); do \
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
	log=$($(1)_BUILD)/bench_faults/$(2)/signoff/bench/run.test=loads.log; \
	test $$status -eq 1 || { echo "$@: $(2): sign-off exited $$status, not with a failure"; exit 1; }; \
	grep -q '^PASS  design' $($(1)_BUILD)/bench_faults/$(2)/signoff.log \
	  || { echo "$@: $(2): the design check did not pass"; exit 1; }; \
	grep -q '^FAIL  bench' $($(1)_BUILD)/bench_faults/$(2)/signoff.log \
	  || { echo "$@: $(2): the bench did not fail"; exit 1; }; \
	test -x $($(1)_BUILD)/bench_faults/$(2)/signoff/bench/obj/bench \
	  || { echo "$@: $(2): the bench was not built"; exit 1; }; \
	test -f $$log || { echo "$@: $(2): the loads run left no log"; exit 1; }; \
	! grep -q '^BENCH PASS' $$log || { echo "$@: $(2): the loads run passed"; exit 1; }; \
	grep -q 'Assertion failed' $$log || { echo "$@: $(2): the loads run failed on no check or assertion"; exit 1; }; \
	echo "$@: $(2) fails the loads run:"; \
	grep -m 1 'Assertion failed' $$log | cut -c 1-240; \
	echo "$@: $(2), runs that failed:"; \
	grep '^ *fail run/' $($(1)_BUILD)/bench_faults/$(2)/signoff.log | sed 's/: .*//; s/^ */  /'

endef

.PHONY: taps2-eco2-bench-faults eco2-bench-faults
taps2-eco2-bench-faults:
	$(foreach case,$(taps2_eco2_BENCH_FAULTS),$(call bench_fault,taps2_eco2,$(case)))

eco2-bench-faults:
	$(foreach case,$(eco2_BENCH_FAULTS),$(call bench_fault,eco2,$(case)))
