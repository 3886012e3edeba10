# ============================================================================
# scan.mk : scan shift simulation of the stitched levels
# ============================================================================

SCAN_OUT         := $(BUILD)/scan
SCAN_SHIFT       := tools/scan_shift.sh
SCAN_BANK_DB     ?= $(BUILD)/sfe_bank/3_place.odb
SCAN_BANK_REPORT ?= $(BUILD)/sfe_bank/reports/scan_chains.rpt
SCAN_TOP_DB      ?= $(BUILD)/sfe/3_place.odb
SCAN_TOP_REPORT  ?= $(BUILD)/sfe/reports/scan_chains.rpt

.PHONY: scan-shift sfe_bank-scan-shift sfe-scan-shift scan-shift-self-test

scan-shift: sfe_bank-scan-shift sfe-scan-shift

# Each level from its own database and chain report. The top is simulated
# with the bank's netlist in all eight places.
sfe_bank-scan-shift: $(SCAN_BANK_DB)
	$(SCAN_SHIFT) sfe_bank $(SCAN_OUT)/sfe_bank $(SCAN_BANK_DB) $(SCAN_BANK_REPORT)

sfe-scan-shift: $(SCAN_TOP_DB) $(SCAN_BANK_DB)
	$(SCAN_SHIFT) sfe $(SCAN_OUT)/sfe $(SCAN_TOP_DB) $(SCAN_TOP_REPORT) $(SCAN_BANK_DB) $(SCAN_BANK_REPORT)

# Self-test of the simulation. The bank's netlist with one SI tied low must
# give SCAN FAIL from the testbench, so a failure to build or run does not
# pass here.
scan-shift-self-test: $(SCAN_BANK_DB)
	@if $(SCAN_SHIFT) -cut sfe_bank $(SCAN_OUT)/self_test $(SCAN_BANK_DB) $(SCAN_BANK_REPORT); then \
	  echo "SELF-TEST FAIL: the cut chain passed"; exit 1; fi
	@grep -q 'chains wrong' $(SCAN_OUT)/self_test/scan_shift.log || \
	  { echo "SELF-TEST FAIL: the simulation did not reach its result"; exit 1; }
	@echo "SELF-TEST PASS: the cut chain failed"
