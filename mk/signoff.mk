# ============================================================================
# signoff.mk : full sign-off of both levels and the supply bumps
# ============================================================================

SIGNOFF_THREADS ?= 8

.PHONY: signoff signoff-bank signoff-top signoff-eco-bank signoff-eco-top bumps

# Every level to GDS, the ECO revision too, the sign-off command on each,
# then the own checks.
# Each step runs even when an earlier one fails, so that one pass reports
# everything, and the target fails at the end if any step did. The bank's
# run comes first, since the top's levels check reads its report from the
# default folder.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-bank || { status=1; echo "make signoff: the bank's run failed"; }; \
	$(MAKE) --no-print-directory signoff-top || { status=1; echo "make signoff: the top's run failed"; }; \
	$(MAKE) --no-print-directory signoff-eco-bank || { status=1; echo "make signoff: the ECO bank's run failed"; }; \
	$(MAKE) --no-print-directory signoff-eco-top || { status=1; echo "make signoff: the ECO top's run failed"; }; \
	$(MAKE) --no-print-directory own-checks own-checks-selftest || { status=1; echo "make signoff: an own check failed"; }; \
	$(MAKE) --no-print-directory SCAN_BANK_DB=$(BUILD)/sfe_bank/6_final.odb SCAN_TOP_DB=$(BUILD)/sfe/6_final.odb \
	  scan-shift scan-shift-self-test || { status=1; echo "make signoff: the scan shift simulation failed"; }; \
	$(MAKE) --no-print-directory digests || { status=1; echo "make signoff: the stage digests failed"; }; \
	exit $$status

signoff-bank: sfe_bank-final
	signoff run signoff/sfe_bank.toml -j $(SIGNOFF_THREADS)

signoff-top: sfe-final
	signoff run signoff/sfe.toml -j $(SIGNOFF_THREADS)

# The ECO revision, from the base revision's final databases
signoff-eco-bank: eco-bank
	signoff run signoff/sfe_bank_eco.toml -j $(SIGNOFF_THREADS)

signoff-eco-top: eco-top eco-views sfe-final
	signoff run signoff/sfe_eco.toml -j $(SIGNOFF_THREADS)

# Supply bump feed points of the top, from its floorplan
bumps: $(BUILD)/sfe/2_floorplan.odb tools/bump_sources.tcl
	BUMP_DB=$(BUILD)/sfe/2_floorplan.odb BUMP_TOML=signoff/sfe.bumps.toml \
	  $(OPENROAD) -no_init -no_splash -exit tools/bump_sources.tcl
