# ============================================================================
# handoff.mk : integration views of both revisions
# ============================================================================

HANDOFF         ?= $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift

.PHONY: handoff handoff-base handoff-eco handoff-check-views

# ============================================================================
# Top views
# ============================================================================
# The bank's views come from the rules of the Makefile and eco.mk. The top
# gets the same views.tcl session, one corner at a time, with the bank
# views of its revision.

$(BUILD)/sfe/stamps/views: $(BUILD)/sfe/6_final.odb $(BANK_VIEWS) flow/stages/views.tcl \
    flow/sfe/setup.tcl constraints/sfe.sdc $(FLOW_LIB) FORCE
	@tools/stamp.sh $@ $(filter-out FORCE,$^)

$(BUILD)/sfe/views/sfe_%.lib: $(BUILD)/sfe/stamps/views
	mkdir -p $(BUILD)/sfe/views $(BUILD)/sfe/logs
	DESIGN=sfe CORNER=$* VIEWS_FROM=6_final $(call run_time,sfe,views_$*) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	  -log $(BUILD)/sfe/logs/views_$*.log flow/stages/views.tcl

# The ECO revision's top is the base revision's layout. views.tcl reads the
# database of its own build folder, so that folder gets a link to it.
ECO_BANK_VIEWS := $(ECO_BANK)/views/sfe_bank.lef $(ECO_BANK)/views/sfe_bank_SS.lib \
                  $(ECO_BANK)/views/sfe_bank_TT.lib $(ECO_BANK)/views/sfe_bank_FF.lib

$(ECO_BUILD)/sfe/6_final.odb: $(BUILD)/sfe/6_final.odb
	mkdir -p $(@D)
	ln -sfn $(abspath $<) $@

$(ECO_BUILD)/stamps/top_views: $(BUILD)/sfe/6_final.odb $(ECO_BANK_VIEWS) flow/stages/views.tcl \
    flow/sfe/setup.tcl constraints/sfe.sdc $(FLOW_LIB) FORCE
	@tools/stamp.sh $@ $(filter-out FORCE,$^)

$(ECO_BUILD)/sfe/views/sfe_%.lib: $(ECO_BUILD)/stamps/top_views $(ECO_BUILD)/sfe/6_final.odb
	mkdir -p $(ECO_BUILD)/sfe/views $(ECO_BUILD)/sfe/logs
	BUILD=$(ECO_BUILD) DESIGN=sfe CORNER=$* VIEWS_FROM=6_final \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	  -log $(ECO_BUILD)/sfe/logs/views_$*.log flow/stages/views.tcl

# The abstract and the parasitics come out of the corner sessions
$(BUILD)/sfe/views/sfe.lef: $(BUILD)/sfe/views/sfe_SS.lib
	@test -f $@
$(ECO_BUILD)/sfe/views/sfe.lef: $(ECO_BUILD)/sfe/views/sfe_SS.lib
	@test -f $@
$(BUILD)/sfe/views/sfe_%.spef: $(BUILD)/sfe/views/sfe_%.lib
	@test -f $@
$(ECO_BUILD)/sfe/views/sfe_%.spef: $(ECO_BUILD)/sfe/views/sfe_%.lib
	@test -f $@
$(BUILD)/sfe_bank/views/sfe_bank_%.spef: $(BUILD)/sfe_bank/views/sfe_bank_%.lib
	@test -f $@
$(ECO_BANK)/views/sfe_bank_%.spef: $(ECO_BANK)/views/sfe_bank_%.lib
	@test -f $@

# Views that only pattern rules name would count as intermediate files,
# which make deletes once the hand-off copies stand
HANDOFF_VIEWS := $(foreach folder,$(BUILD)/sfe/views $(ECO_BUILD)/sfe/views,\
                   $(foreach corner,$(HANDOFF_CORNERS),$(folder)/sfe_$(corner).lib $(folder)/sfe_$(corner).spef)) \
                 $(foreach folder,$(BUILD)/sfe_bank/views $(ECO_BANK)/views,\
                   $(foreach corner,$(HANDOFF_CORNERS),$(folder)/sfe_bank_$(corner).spef))
.SECONDARY: $(HANDOFF_VIEWS)

# ============================================================================
# Hand-off folders
# ============================================================================
# One folder for each revision and level: GDS, abstract, netlist, Liberty
# and SPEF at each corner, the stand-alone constraints of each mode and
# corner, and the pin report. Arguments: revision, level, GDS, netlist,
# final database, views folder, and the build folder whose bank views the
# level's sessions read.

define handoff_level
handoff_$(1)_$(2) := $(HANDOFF)/$(1)/$(2)/$(2).gds $(HANDOFF)/$(1)/$(2)/$(2).lef \
  $(HANDOFF)/$(1)/$(2)/$(2).v $(HANDOFF)/$(1)/$(2)/$(2)_pins.rpt \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)/$(2)_$(corner).lib $(HANDOFF)/$(1)/$(2)/$(2)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)/$(2)_$(mode)_$(corner).sdc))

$(HANDOFF)/$(1)/$(2)/$(2).gds: $(3)
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2).v: $(4)
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2).lef: $(6)/$(2).lef
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2)_%.lib: $(6)/$(2)_%.lib
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2)_%.spef: $(6)/$(2)_%.spef
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2)_pins.rpt: $(5) tools/pin_report.tcl
	mkdir -p $$(@D)/logs
	PIN_DB=$(5) PIN_REPORT=$$@ $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	  tools/pin_report.tcl > $(HANDOFF)/$(1)/$(2)/logs/pins.log 2>&1 || \
	  { tail -20 $(HANDOFF)/$(1)/$(2)/logs/pins.log; rm -f $$@; exit 1; }
	@grep '^pin_report:' $(HANDOFF)/$(1)/$(2)/logs/pins.log

# One session for each mode writes the file of every corner
$(HANDOFF)/$(1)/$(2)/$(2)_%_SS.sdc: $(5) $(6)/$(2)_SS.spef $(6)/$(2)_SS.lib tools/handoff_sdc.tcl \
    constraints/$(2).sdc flow/$(2)/setup.tcl $(FLOW_LIB)
	mkdir -p $$(@D)/logs
	BUILD=$(7) DESIGN=$(2) SDC_DB=$(5) SDC_SPEF=$(6)/$(2)_SS.spef SDC_MODE=$$* \
	  SDC_PREFIX=$(HANDOFF)/$(1)/$(2)/$(2)_$$* \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	  tools/handoff_sdc.tcl > $(HANDOFF)/$(1)/$(2)/logs/sdc_$$*.log 2>&1 || \
	  { tail -20 $(HANDOFF)/$(1)/$(2)/logs/sdc_$$*.log; rm -f $$@; exit 1; }
	@grep '^handoff_sdc:' $(HANDOFF)/$(1)/$(2)/logs/sdc_$$*.log

$(HANDOFF)/$(1)/$(2)/$(2)_%_TT.sdc $(HANDOFF)/$(1)/$(2)/$(2)_%_FF.sdc: $(HANDOFF)/$(1)/$(2)/$(2)_%_SS.sdc
	@test -f $$@

.PHONY: handoff-$(1)-$(2)
handoff-$(1)-$(2): $$(handoff_$(1)_$(2))
endef

$(eval $(call handoff_level,base,sfe_bank,$(BUILD)/sfe_bank/6_final.gds,$(BUILD)/sfe_bank/6_final.v,$(BUILD)/sfe_bank/6_final.odb,$(BUILD)/sfe_bank/views,$(BUILD)))
$(eval $(call handoff_level,base,sfe,$(BUILD)/sfe/6_final.gds,$(BUILD)/sfe/6_final.v,$(BUILD)/sfe/6_final.odb,$(BUILD)/sfe/views,$(BUILD)))
$(eval $(call handoff_level,eco,sfe_bank,$(ECO_BANK)/6_final.gds,$(ECO_BANK)/6_final.v,$(ECO_BANK)/6_final.odb,$(ECO_BANK)/views,$(ECO_BUILD)))
$(eval $(call handoff_level,eco,sfe,$(ECO_BUILD)/sfe/6_final.gds,$(BUILD)/sfe/6_final.v,$(BUILD)/sfe/6_final.odb,$(ECO_BUILD)/sfe/views,$(ECO_BUILD)))

# ============================================================================
# Targets
# ============================================================================

# The bank's views are written from the final database only when
# VIEWS_FROM is left at 6_final; placed views carry no wires.
handoff-check-views:
	@test "$(VIEWS_FROM)" = 6_final || \
	  { echo "handoff: VIEWS_FROM is $(VIEWS_FROM), the hand-off needs 6_final"; exit 1; }

# Checksums of every delivered file, for integration to compare against
handoff_sums = cd $(HANDOFF)/$(1) && find sfe sfe_bank -type f ! -path '*/logs/*' | sort | xargs sha256sum > SHA256SUMS

handoff-base: handoff-check-views handoff-base-sfe_bank handoff-base-sfe
	$(call handoff_sums,base)

handoff-eco: handoff-check-views handoff-eco-sfe_bank handoff-eco-sfe
	$(call handoff_sums,eco)

handoff: handoff-base handoff-eco
