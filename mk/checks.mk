# ============================================================================
# checks.mk : project checks beside the sign-off command
# ============================================================================

CHECKS        := $(BUILD)/checks
CHECK_STAGE   ?= 6_final
CHECK_THREADS := 2
CHECK_CORNERS := SS TT FF
STA           ?= sta

CHECK_OPENROAD := $(OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS)
FLAT_VIEWS     := $(CHECKS)/flat_$(CHECK_STAGE)
SELFTEST       := $(CHECKS)/selftest

.PHONY: own-checks own-checks-selftest channel-widths channel-widths-selftest \
        four-state-sim four-state-sim-selftest flat-timing flat-timing-views flat-timing-selftest \
        slvt-share slvt-share-selftest utilization utilization-selftest

# A check passes on its PASS line with a zero exit, so a run that stops
# early fails. A self-test passes only on the check's own FAIL line with the
# expected cause, so a crash on the broken input does not count.
check_pass = $(1) > $(2) 2>&1; status=$$?; \
  grep -v '^\[INFO\|^Warning 1212' $(2) | tail -n 40; \
  grep -q '^$(3) PASS' $(2) && [ $$status -eq 0 ] || \
  { grep -q '^$(3) FAIL' $(2) || echo "$(3) FAIL: the check stopped before its result"; exit 1; }
check_fail = $(1) > $(2) 2>&1; status=$$?; \
  grep '^$(3) \(PASS\|FAIL\)' $(2); \
  if [ $$status -ne 0 ] && grep -q '^$(3) FAIL.*$(4)' $(2); then \
    echo "SELFTEST PASS $(3): failed on the broken input as expected"; \
  else \
    echo "SELFTEST FAIL $(3): no '$(4)' failure on the broken input"; exit 1; \
  fi

# ============================================================================
# All checks
# ============================================================================

own-checks:
	tools/run_checks.sh $(CHECKS)/summary \
	  "slvt_bank        | $(MAKE) --no-print-directory sfe_bank-slvt-share" \
	  "slvt_top         | $(MAKE) --no-print-directory sfe-slvt-share" \
	  "utilization_bank | $(MAKE) --no-print-directory sfe_bank-utilization" \
	  "utilization_top  | $(MAKE) --no-print-directory sfe-utilization" \
	  "channel_widths   | $(MAKE) --no-print-directory channel-widths" \
	  "four_state_sim   | $(MAKE) --no-print-directory four-state-sim" \
	  "flat_timing      | $(MAKE) --no-print-directory flat-timing"

own-checks-selftest:
	tools/run_checks.sh $(CHECKS)/selftest_summary \
	  "slvt_share     | $(MAKE) --no-print-directory slvt-share-selftest" \
	  "utilization    | $(MAKE) --no-print-directory utilization-selftest" \
	  "channel_widths | $(MAKE) --no-print-directory channel-widths-selftest" \
	  "four_state_sim | $(MAKE) --no-print-directory four-state-sim-selftest" \
	  "flat_timing    | $(MAKE) --no-print-directory flat-timing-selftest"

# ============================================================================
# SLVT share and utilization
# ============================================================================

define level_checks
.PHONY: $(1)-slvt-share $(1)-utilization
$(1)-slvt-share:
	mkdir -p $(CHECKS)/$(1)
	$$(call check_pass,DESIGN=$(1) CHECK_DB=$(BUILD)/$(1)/$(CHECK_STAGE).odb \
	  $(CHECK_OPENROAD) tools/slvt_share.tcl,$(CHECKS)/$(1)/slvt_share.txt,SLVT)

$(1)-utilization:
	mkdir -p $(CHECKS)/$(1)
	$$(call check_pass,DESIGN=$(1) CHECK_DB=$(BUILD)/$(1)/$(CHECK_STAGE).odb \
	  $(CHECK_OPENROAD) tools/utilization.tcl,$(CHECKS)/$(1)/utilization.txt,UTILIZATION)
endef

$(eval $(call level_checks,sfe_bank))
$(eval $(call level_checks,sfe))

slvt-share: sfe_bank-slvt-share sfe-slvt-share
utilization: sfe_bank-utilization sfe-utilization

slvt-share-selftest:
	mkdir -p $(SELFTEST)
	FAULT=slvt CHECK_DB=$(BUILD)/sfe_bank/$(CHECK_STAGE).odb TARGET_DB=$(SELFTEST)/sfe_bank_slvt.odb \
	  $(CHECK_OPENROAD) tools/damage_database.tcl > $(SELFTEST)/damage_slvt.txt 2>&1
	$(call check_fail,DESIGN=sfe_bank CHECK_DB=$(SELFTEST)/sfe_bank_slvt.odb \
	  $(CHECK_OPENROAD) tools/slvt_share.tcl,$(SELFTEST)/slvt_share.txt,SLVT,% of)

utilization-selftest:
	mkdir -p $(SELFTEST)
	FAULT=utilization CHECK_DB=$(BUILD)/sfe_bank/$(CHECK_STAGE).odb TARGET_DB=$(SELFTEST)/sfe_bank_utilization.odb \
	  $(CHECK_OPENROAD) tools/damage_database.tcl > $(SELFTEST)/damage_utilization.txt 2>&1
	$(call check_fail,DESIGN=sfe_bank CHECK_DB=$(SELFTEST)/sfe_bank_utilization.odb \
	  $(CHECK_OPENROAD) tools/utilization.tcl,$(SELFTEST)/utilization.txt,UTILIZATION,%.*limit)

# ============================================================================
# Channel widths
# ============================================================================

channel-widths:
	mkdir -p $(CHECKS)/sfe
	$(call check_pass,CHECK_DB=$(BUILD)/sfe/$(CHECK_STAGE).odb \
	  $(CHECK_OPENROAD) tools/channel_widths.tcl,$(CHECKS)/sfe/channel_widths.txt,CHANNELS)

channel-widths-selftest:
	mkdir -p $(SELFTEST)
	FAULT=channel CHECK_DB=$(BUILD)/sfe/$(CHECK_STAGE).odb TARGET_DB=$(SELFTEST)/sfe_channel.odb \
	  $(CHECK_OPENROAD) tools/damage_database.tcl > $(SELFTEST)/damage_channel.txt 2>&1
	$(call check_fail,CHECK_DB=$(SELFTEST)/sfe_channel.odb \
	  $(CHECK_OPENROAD) tools/channel_widths.tcl,$(SELFTEST)/channel_widths.txt,CHANNELS,channels fail)

# ============================================================================
# Four-state simulation
# ============================================================================

four-state-sim:
	$(call check_pass,tools/four_state_sim.sh $(CHECKS)/four_state \
	  $(BUILD)/sfe/1_synth.v $(BUILD)/sfe_bank/1_synth.v,$(CHECKS)/four_state.txt,FOUR-STATE)

# The broken copy ties bank 0's reset inactive, so its flops never leave X
four-state-sim-selftest:
	mkdir -p $(SELFTEST)
	sed 's/\.rst_n(\\bank_reset_n\[0\] )/.rst_n(1'"'"'b1)/' $(BUILD)/sfe/1_synth.v > $(SELFTEST)/sfe_no_bank_reset.v
	! cmp -s $(BUILD)/sfe/1_synth.v $(SELFTEST)/sfe_no_bank_reset.v
	$(call check_fail,tools/four_state_sim.sh $(SELFTEST)/four_state \
	  $(SELFTEST)/sfe_no_bank_reset.v $(BUILD)/sfe_bank/1_synth.v,$(SELFTEST)/four_state.txt,FOUR-STATE,unknown control outputs)

# ============================================================================
# Flat timing
# ============================================================================

# Netlist and SPEF of both levels from their databases, then one sta
# session for each corner
flat-timing-views:
	rm -rf $(FLAT_VIEWS)
	mkdir -p $(FLAT_VIEWS)
	DESIGN=sfe_bank CHECK_DB=$(BUILD)/sfe_bank/$(CHECK_STAGE).odb VIEWS=$(FLAT_VIEWS) \
	  $(CHECK_OPENROAD) tools/flat_timing_views.tcl > $(FLAT_VIEWS)/sfe_bank_views.txt 2>&1
	DESIGN=sfe CHECK_DB=$(BUILD)/sfe/$(CHECK_STAGE).odb VIEWS=$(FLAT_VIEWS) \
	  $(CHECK_OPENROAD) tools/flat_timing_views.tcl > $(FLAT_VIEWS)/sfe_views.txt 2>&1
	grep -h '^flat_timing_views:' $(FLAT_VIEWS)/sfe_bank_views.txt $(FLAT_VIEWS)/sfe_views.txt

define flat_corner
.PHONY: flat-timing-$(1)
flat-timing-$(1):
	$$(call check_pass,CORNER=$(1) VIEWS=$(FLAT_VIEWS) CHECK_SDC=constraints/sfe.sdc \
	  REPORT=$(FLAT_VIEWS)/flat_$(1).rpt $(STA) -no_splash -threads $(CHECK_THREADS) -exit tools/flat_timing.tcl,$(FLAT_VIEWS)/flat_$(1).txt,FLAT TIMING)
endef

$(foreach corner,$(CHECK_CORNERS),$(eval $(call flat_corner,$(corner))))

flat-timing: flat-timing-views
	status=0; \
	for corner in $(CHECK_CORNERS); do \
	  $(MAKE) --no-print-directory flat-timing-$$corner || status=1; \
	done; \
	exit $$status

# The broken copy of the constraints runs clk at 600 ps
flat-timing-selftest: flat-timing-views
	mkdir -p $(SELFTEST)
	sed 's/^  set period     1111.0/  set period     600.0/' constraints/sfe.sdc > $(SELFTEST)/sfe_600ps.sdc
	! cmp -s constraints/sfe.sdc $(SELFTEST)/sfe_600ps.sdc
	$(call check_fail,CORNER=SS VIEWS=$(FLAT_VIEWS) CHECK_SDC=$(SELFTEST)/sfe_600ps.sdc \
	  REPORT=$(SELFTEST)/flat_SS.rpt $(STA) -no_splash -threads $(CHECK_THREADS) -exit tools/flat_timing.tcl,$(SELFTEST)/flat_timing.txt,FLAT TIMING,setup WNS)
