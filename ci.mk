CI_OUT := build/ci
CI_CORES ?= 15
CI_JOBS ?= 3
CI_LEVELS := bet_part bet_top bet_part_eco bet_top_eco bet_part_900 bet_top_900 bet_part_compact bet_top_compact \
  bet_part_spare bet_top_spare bet_part_meco bet_top_meco

# parts of the run, as target:cores or target:cores:prerequisites. Each part is
# a make of its own, started in this order once its cores are free and its
# prerequisites have passed. The top's layout steps take four threads.
CI_PARTS := \
  ci-mutants-bet_top:6 \
  kit-update:1 \
  ci-revision:1 \
  ci-part-flow:3 \
  ci-top-flow:4:ci-part-flow \
  ci-grade-part:3:kit-update \
  ci-compact-part:3:kit-update \
  ci-grade-top:4:ci-grade-part \
  ci-compact-top:4:ci-compact-part \
  ci-early-bet_part:2:ci-part-flow \
  ci-early-bet_top:2:ci-top-flow \
  ci-early-bet_part_900:2:ci-grade-part \
  ci-early-bet_part_compact:2:ci-compact-part \
  ci-early-bet_top_900:2:ci-grade-top \
  ci-early-bet_top_compact:2:ci-compact-top \
  ci-early-bet_part_eco:2:ci-part-flow+kit-update \
  ci-early-bet_top_eco:2:ci-top-flow+kit-update \
  ci-early-bet_part_spare:2:ci-part-flow+kit-update \
  ci-early-bet_top_spare:2:ci-top-flow+kit-update \
  ci-revised:4:ci-top-flow+ci-revision \
  ci-pads:1:ci-top-flow \
  ci-early-bet_part_meco:2:ci-revised+kit-update \
  ci-early-bet_top_meco:2:ci-revised+kit-update \
  ci-mutants-bet_part:3 \
  ci-bench-bet_top:3 \
  ci-bench-bet_part:3 \
  ci-bench-bet_top_900:3:kit-update \
  ci-bench-bet_part_900:3:kit-update \
  ci-bench-bet_top_meco:3:ci-revision+kit-update \
  ci-bench-bet_part_meco:3:ci-revision+kit-update \
  ci-tests:3

.PHONY: ci ci-tests model-test bench-test reset-x reset-ports ci-part-flow ci-top-flow ci-grade-part ci-grade-top \
  ci-compact-part ci-compact-top ci-revision ci-revised ci-pads $(addprefix ci-early-,$(CI_LEVELS)) \
  $(addprefix ci-mutants-,bet_top bet_part) $(addprefix ci-bench-,bet_top bet_part bet_top_900 bet_part_900 bet_top_meco bet_part_meco)

ci:
	mkdir -p $(CI_OUT)
	status=0; \
	MAKE="$(MAKE)" scripts/run_parts.sh $(CI_OUT) $(CI_CORES) $(CI_PARTS) | tee $(CI_OUT)/parts.log || status=1; \
	echo; \
	for level in $(CI_LEVELS); do \
	  printf '%-18s %s\n' $$level "$$(tail -n 1 $(CI_OUT)/$$level.early.log 2>/dev/null | sed 's/; not run.*//')"; \
	done; \
	tail -n 1 $(CI_OUT)/parts.log; \
	exit $$status

# an --only or --early run gives SIGNOFF PARTIAL at best, and an open item
# also exits 0, so the verdict is read from the last line
# $(call signoff_partial,configuration,options,log)
signoff_partial = signoff run signoff/$(1).toml -j $(CI_JOBS) $(2) 2>&1 | tee $(3); \
  tail -n 1 $(3) | grep -q '^SIGNOFF PARTIAL'

# model, testbench, four-state reset and the reset ports
ci-tests: model-test bench-test reset-x reset-ports

model-test:
	python3 -m pytest -q model
	python3 model/gen_cases.py --check

bench-test:
	tb/run.sh

# four-state run from all X: no control output may be unknown after reset
reset-x:
	tools/reset_x.sh

# rpt_ready and dump_tvalid change only at a clk edge or with rst_n inside its
# input delay, and no transfer completes while rst_n is low
reset-ports:
	tools/reset_ports.sh

# sign-off's function checks
# the grade's corners are the updated kit's, which even its design check reads
bench_checks_bet_top := lock,design,bench,coverage
bench_checks_bet_part := lock,design,bench,coverage
bench_checks_bet_top_900 := lock,design,bench
bench_checks_bet_part_900 := lock,design,bench
bench_checks_bet_top_meco := lock,design,bench,coverage
bench_checks_bet_part_meco := lock,design,bench,coverage

$(addprefix ci-bench-,bet_top bet_part bet_top_900 bet_part_900 bet_top_meco bet_part_meco): ci-bench-%:
	mkdir -p $(CI_OUT)
	$(call signoff_partial,$*,--only $(bench_checks_$*) --out $(CI_OUT)/$*.bench,$(CI_OUT)/$*.bench.log)

$(addprefix ci-mutants-,bet_top bet_part): ci-mutants-%:
	mkdir -p $(CI_OUT)
	$(call signoff_partial,$*,--only mutants --out $(CI_OUT)/$*.mutants,$(CI_OUT)/$*.mutants.log)

# layouts
# each level is placed by a make of its own, since the top's rules find the
# partition's databases when make reads them
ci-part-flow:
	$(MAKE) place equiv check-floorplan check-power-sources THREADS=$(CI_JOBS)

# the frozen top's paths into the partitions are timed by its own views of the
# placed partition
ci-top-flow:
	$(MAKE) bet_top-views bet_top-place

ci-grade-part:
	$(MAKE) grade-part-place check-grade-power-sources THREADS=$(CI_JOBS)

ci-compact-part:
	$(MAKE) compact-part-place check-compact-power-sources THREADS=$(CI_JOBS)

# the grade's and the derivative's setup read their partition's views from its
# routed layout, so that partition is routed before its top is placed
ci-grade-top:
	$(MAKE) grade-top-place THREADS=$(CI_JOBS)

ci-compact-top:
	$(MAKE) compact-top-place THREADS=$(CI_JOBS)

# the revision's patched copy, its expected beats and the changed-beat list,
# and the patched model's own tests
ci-revision:
	$(MAKE) revision
	cd $(REVISION) && python3 -m pytest -q model

# the staggered bump map's feed points and pad spacing
ci-pads:
	$(MAKE) check-spare-power-sources spare-pads PADS_TOP_DEF=build/bet_top/3_place.def

# the revised RTL's netlists, which the metal-only levels' equivalence reads;
# the top's synthesis reads the top's own views of the placed partition
ci-revised:
	$(MAKE) revised-synth THREADS=$(CI_JOBS)

# early sign-off of every level: constraints and taps on the placed layout, or
# for the ECO, spare and metal-only levels, which CI does not build, on the
# synthesized netlists that their configurations name
early_bet_part := build/bet_part/3_place.def
early_bet_top := build/bet_top/3_place.def
early_bet_part_eco := build/bet_part/1_synth.v
early_bet_top_eco := build/bet_top/1_synth.v
early_bet_part_900 := build/bet_part_900/3_place.def
early_bet_top_900 := build/bet_top_900/3_place.def
early_bet_part_compact := build/bet_part_compact/3_place.def
early_bet_top_compact := build/bet_top_compact/3_place.def
early_bet_part_spare := build/bet_part/1_synth.v
early_bet_top_spare := build/bet_top/1_synth.v
early_bet_part_meco := build/bet_part_revised/1_synth.v
early_bet_top_meco := build/bet_top_revised/1_synth.v

# the frozen top and the tops built on it see the partition through the top's
# own views of the placed partition, since CI routes no partition
views_bet_top := -D views=build/bet_top/abstract
views_bet_top_eco := -D views=build/bet_top/abstract
views_bet_top_spare := -D views=build/bet_top/abstract
views_bet_top_meco := -D views=build/bet_top/abstract

$(addprefix ci-early-,$(CI_LEVELS)): ci-early-%:
	mkdir -p $(CI_OUT)
	$(call signoff_partial,$*,$(views_$*) --early $(early_$*) --out $(CI_OUT)/$*.early,$(CI_OUT)/$*.early.log)
