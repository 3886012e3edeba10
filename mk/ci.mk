# ============================================================================
# ci.mk : checks run on every landing
# ============================================================================

CI_OUT     := build/ci
CI_THREADS ?= 8

.PHONY: ci
ci:
	tools/run_checks.sh $(CI_OUT) \
	  "function_bank  | signoff run signoff/sfe_bank.toml -j $(CI_THREADS) --only lock,design,bench --out $(CI_OUT)/sfe_bank_function" \
	  "function_top   | signoff run signoff/sfe.toml -j $(CI_THREADS) --only lock,design,bench --out $(CI_OUT)/sfe_function" \
	  "place_bank     | $(MAKE) sfe_bank-place" \
	  "early_bank     | signoff run signoff/sfe_bank.toml -j $(CI_THREADS) --early build/sfe_bank/3_place.odb --out $(CI_OUT)/sfe_bank_early" \
	  "synth_top      | $(MAKE) sfe-synth" \
	  "early_top      | signoff run signoff/sfe.toml -j $(CI_THREADS) --early build/sfe/1_synth.v --out $(CI_OUT)/sfe_early" \
	  "floorplan_bank | $(MAKE) sfe_bank-check-floorplan"
