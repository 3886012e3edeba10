# ============================================================================
# ci.mk : checks run on every landing
# ============================================================================

CI_OUT     := build/ci
CI_THREADS ?= 8

.PHONY: ci sfe_bank-check-placed
ci:
	tools/run_checks.sh $(CI_OUT) \
	  "function_bank  | signoff run signoff/sfe_bank.toml -j $(CI_THREADS) --only lock,design,bench --out $(CI_OUT)/sfe_bank_function" \
	  "function_top   | signoff run signoff/sfe.toml -j $(CI_THREADS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/sfe_function" \
	  "bench_bank     | $(MAKE) bench-bank-buckets" \
	  "place_bank     | $(MAKE) sfe_bank-place" \
	  "gates_bank     | $(MAKE) sfe_bank-check-placed" \
	  "early_bank     | signoff run signoff/sfe_bank.toml -j $(CI_THREADS) --early build/sfe_bank/3_place.odb --out $(CI_OUT)/sfe_bank_early" \
	  "synth_top      | $(MAKE) VIEWS_FROM=3_place sfe-synth" \
	  "early_top      | signoff run signoff/sfe.toml -j $(CI_THREADS) --early build/sfe/1_synth.v --out $(CI_OUT)/sfe_early" \
	  "floorplan_bank | $(MAKE) sfe_bank-check-floorplan"

# Unconstrained endpoints, constraints that match nothing, illegal or loose
# macros and unconnected supply pins of the placed bank
sfe_bank-check-placed: $(BUILD)/sfe_bank/3_place.odb
	mkdir -p $(BUILD)/sfe_bank/reports
	DESIGN=sfe_bank $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	  tools/check_placed.tcl > $(BUILD)/sfe_bank/reports/check_placed.txt 2>&1; \
	  status=$$?; grep '^FAIL\|^GATES\|^unconstrained' $(BUILD)/sfe_bank/reports/check_placed.txt; \
	  grep -q '^GATES PASS' $(BUILD)/sfe_bank/reports/check_placed.txt && [ $$status -eq 0 ]
