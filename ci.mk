# the continuous-integration run: model, testbench, sign-off's function checks,
# the partition's flow through placement with its checks, and the early runs
CI_OUT := build/ci
CI_JOBS ?= 8

.PHONY: ci model-test bench-test bench-signoff mutants early-top

ci: model-test bench-test bench-signoff ci-flow early-top

model-test:
	python3 -m pytest -q model

bench-test:
	tb/run.sh

bench-signoff:
	signoff run signoff/bet_top.toml -j $(CI_JOBS) --only lock,design,bench --out $(CI_OUT)/bet_top.bench
	signoff run signoff/bet_part.toml -j $(CI_JOBS) --only lock,design,bench --out $(CI_OUT)/bet_part.bench

mutants:
	signoff run signoff/bet_top.toml -j $(CI_JOBS) --only mutants --out $(CI_OUT)/bet_top.mutants

early-top: $(BET_TOP_BUILD)/3_place.odb
	signoff run signoff/bet_top.toml -j $(CI_JOBS) --early $(BET_TOP_BUILD)/3_place.def --out $(CI_OUT)/bet_top.early
