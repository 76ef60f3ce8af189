# the continuous-integration run: model, testbench, sign-off's function checks
# with mutants, the partition's flow through placement with its checks, and
# the early runs of both levels; the 900 MHz grade adds sign-off's bench
# checks on its RTL, its partition's placement with its checks and early run,
# and its feed points
CI_OUT := build/ci
CI_JOBS ?= 14

.PHONY: ci model-test bench-test reset-x bench-signoff mutants early-top

ci: model-test bench-test reset-x bench-signoff mutants ci-flow early-top ci-grade

model-test:
	python3 -m pytest -q model
	python3 model/gen_cases.py --check

bench-test:
	tb/run.sh

# four-state run from all X: no control output may be unknown after reset
reset-x:
	tools/reset_x.sh

# the grade's corners are the updated kit's, which even its design check reads
bench-signoff: kit-update
	signoff run signoff/bet_top.toml -j $(CI_JOBS) --only lock,design,bench --out $(CI_OUT)/bet_top.bench
	signoff run signoff/bet_part.toml -j $(CI_JOBS) --only lock,design,bench --out $(CI_OUT)/bet_part.bench
	signoff run signoff/bet_top_900.toml -j $(CI_JOBS) --only lock,design,bench --out $(CI_OUT)/bet_top_900.bench
	signoff run signoff/bet_part_900.toml -j $(CI_JOBS) --only lock,design,bench --out $(CI_OUT)/bet_part_900.bench

mutants:
	signoff run signoff/bet_top.toml -j $(CI_JOBS) --only coverage,mutants --out $(CI_OUT)/bet_top.mutants
	signoff run signoff/bet_part.toml -j $(CI_JOBS) --only coverage,mutants --out $(CI_OUT)/bet_part.mutants

# the top's rules find the partition's databases when make reads them, so the
# top is placed by a second make once the partition is placed; its paths into
# the partitions are judged by the views written from the placed partition
early-top: ci-flow
	$(MAKE) bet_top-place bet_top-views
	signoff run signoff/bet_top.toml -j $(CI_JOBS) -D views=build/bet_top/abstract --early build/bet_top/3_place.def --out $(CI_OUT)/bet_top.early

ci-grade: grade-early check-grade-power-sources
