# ============================================================================
# signoff.mk : full sign-off of both levels and the supply bumps
# ============================================================================

SIGNOFF_THREADS ?= 8

.PHONY: signoff signoff-bank signoff-top bumps

# Every level to GDS, the sign-off command on each, then the own checks.
# The bank's run must pass first, since the top's levels check reads it.
signoff: signoff-bank signoff-top
	$(MAKE) own-checks own-checks-selftest
	$(MAKE) SCAN_BANK_DB=$(BUILD)/sfe_bank/6_final.odb SCAN_TOP_DB=$(BUILD)/sfe/6_final.odb \
	  scan-shift scan-shift-self-test

signoff-bank: sfe_bank-final
	signoff run signoff/sfe_bank.toml -j $(SIGNOFF_THREADS)

signoff-top: sfe-final signoff-bank
	signoff run signoff/sfe.toml -j $(SIGNOFF_THREADS)

# Supply bump feed points of the top, from its floorplan
bumps: $(BUILD)/sfe/2_floorplan.odb tools/bump_sources.tcl
	BUMP_DB=$(BUILD)/sfe/2_floorplan.odb BUMP_TOML=signoff/sfe.bumps.toml \
	  $(OPENROAD) -no_init -no_splash -exit tools/bump_sources.tcl
