# ============================================================================
# eco.mk : late change, the wrapped compare revision of the bank
# ============================================================================
# The base revision stays as built. The ECO revision's sources are a copy of
# rtl/, model/ and tb/ with the patches of eco/ applied in name order, and
# its layouts are made from the base revision's routed databases.

ECO_BUILD    := $(BUILD)/eco
ECO_SRC      := $(ECO_BUILD)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_SOURCES  := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv))

.PHONY: eco-src eco-synth

# ============================================================================
# Patched sources
# ============================================================================

$(ECO_BUILD)/stamps/src: $(ECO_SOURCES) $(ECO_PATCHES) FORCE
	@tools/stamp.sh $@ $(filter-out FORCE,$^)

$(ECO_SRC)/done: $(ECO_BUILD)/stamps/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch --no-backup-if-mismatch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

eco-src: $(ECO_SRC)/done

# ============================================================================
# Reference netlists
# ============================================================================
# The base and the changed RTL, synthesized by the level's own script with
# the settings of flow/eco/reference_setup.tcl, which keep each compare
# instance's results as nets. The script reads flow/sfe_bank/setup.tcl below
# its working folder, where a one-line file sources those settings.

ECO_REF      := $(ECO_BUILD)/reference
ECO_BANK_RTL := $(patsubst $(RTL)/%,$(ECO_SRC)/rtl/%,$(sfe_bank_RTL))
eco_rtl_base := $(sfe_bank_RTL)
eco_rtl_new  := $(ECO_BANK_RTL)

$(ECO_REF)/stamps/base: $(sfe_bank_RTL) flow/synth.tcl flow/sfe_bank/setup.tcl flow/eco/reference_setup.tcl FORCE
	@tools/stamp.sh $@ $(filter-out FORCE,$^)

$(ECO_REF)/stamps/new: $(ECO_SRC)/done flow/synth.tcl flow/sfe_bank/setup.tcl flow/eco/reference_setup.tcl FORCE
	@tools/stamp.sh $@ $(ECO_BANK_RTL) flow/synth.tcl flow/sfe_bank/setup.tcl flow/eco/reference_setup.tcl

$(ECO_REF)/%/sfe_bank/1_synth.v: $(ECO_REF)/stamps/%
	rm -rf $(ECO_REF)/$*
	mkdir -p $(ECO_REF)/$*/run/flow/sfe_bank $(ECO_REF)/$*/sfe_bank/logs $(ECO_REF)/$*/sfe_bank/reports
	echo 'source $$::env(ECO_ROOT)/flow/eco/reference_setup.tcl' > $(ECO_REF)/$*/run/flow/sfe_bank/setup.tcl
	cd $(ECO_REF)/$*/run && ECO_ROOT=$(CURDIR) BUILD=$(abspath $(ECO_REF)/$*) DESIGN=sfe_bank \
	  RTL_FILES="$(abspath $(eco_rtl_$*))" \
	  $(YOSYS) -q -c $(CURDIR)/flow/synth.tcl -l $(abspath $(ECO_REF)/$*/sfe_bank/logs/synth.log)

eco-synth: $(ECO_REF)/base/sfe_bank/1_synth.v $(ECO_REF)/new/sfe_bank/1_synth.v

# ============================================================================
# Patch and layout of the changed bank
# ============================================================================
# The patch is computed against the base revision's final netlist and made
# on its final database. The finish stage, the GDS and the views then run as
# for the base revision, in the revision's own build folder.

ECO_BANK     := $(ECO_BUILD)/sfe_bank
ECO_LIBERTY   = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_*LVT_SS_nldm_2*.lib.gz))
ECO_LEFS     := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(sfe_bank_LEFS)
eco_openroad  = mkdir -p $(ECO_BANK)/logs $(ECO_BANK)/reports && \
                BUILD=$(ECO_BUILD) BASE_BUILD=$(BUILD) DESIGN=sfe_bank \
                /usr/bin/time -f '%e s, %M kB' -o $(ECO_BANK)/logs/$(1).time \
                $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
                -log $(ECO_BANK)/logs/$(1).log flow/stages/$(1).tcl

.PHONY: eco-patch eco-bank eco-views eco-top eco

$(ECO_BUILD)/stamps/patch: $(BUILD)/sfe_bank/6_final.v $(ECO_REF)/base/sfe_bank/1_synth.v \
    $(ECO_REF)/new/sfe_bank/1_synth.v tools/eco_patch.py FORCE
	@tools/stamp.sh $@ $(filter-out FORCE,$^)

$(ECO_BANK)/eco_patch.tcl: $(ECO_BUILD)/stamps/patch
	mkdir -p $(ECO_BANK)/logs
	$(PYTHON_EXE) tools/eco_patch.py $(BUILD)/sfe_bank/6_final.v \
	  $(ECO_REF)/base/sfe_bank/1_synth.v $(ECO_REF)/new/sfe_bank/1_synth.v $@ \
	  --points '.*u_compare\.(greater|satisfied)' --prefer greater satisfied --tie-low scan_en --ignore 'scan_out*' \
	  --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) > $(ECO_BANK)/logs/eco_patch.log 2>&1 || \
	  { tail -5 $(ECO_BANK)/logs/eco_patch.log; rm -f $@; exit 1; }
	@grep -v 'eco_patch: rewired' $(ECO_BANK)/logs/eco_patch.log

$(ECO_BUILD)/stamps/eco_revision: $(BUILD)/sfe_bank/6_final.odb $(ECO_BANK)/eco_patch.tcl \
    flow/stages/eco_revision.tcl flow/eco/pin_access.tcl flow/sfe_bank/setup.tcl constraints/sfe_bank.sdc $(FLOW_LIB) FORCE
	@tools/stamp.sh $@ $(filter-out FORCE,$^)

$(ECO_BANK)/5_eco_placed.odb: $(ECO_BUILD)/stamps/eco_revision
	$(call eco_openroad,eco_revision)

# Detailed routing runs in a session of its own, so that a rerun of it
# starts from the placed and repaired database
$(ECO_BUILD)/stamps/eco_route: $(ECO_BANK)/5_eco_placed.odb flow/stages/eco_revision_route.tcl \
    flow/sfe_bank/setup.tcl constraints/sfe_bank.sdc $(FLOW_LIB) FORCE
	@tools/stamp.sh $@ $(filter-out FORCE,$^)

$(ECO_BANK)/5_eco.odb: $(ECO_BUILD)/stamps/eco_route
	$(call eco_openroad,eco_revision_route)

$(ECO_BUILD)/stamps/finish: $(ECO_BANK)/5_eco.odb flow/stages/finish.tcl flow/sfe_bank/setup.tcl \
    constraints/sfe_bank.sdc $(FLOW_LIB) FORCE
	@tools/stamp.sh $@ $(filter-out FORCE,$^)

$(ECO_BANK)/6_final.odb: $(ECO_BUILD)/stamps/finish
	$(call eco_openroad,finish)

$(ECO_BANK)/6_final.def $(ECO_BANK)/6_final.v: $(ECO_BANK)/6_final.odb
	@test -f $@

$(ECO_BUILD)/stamps/bank_gds: $(ECO_BANK)/6_final.def FORCE
	@tools/stamp.sh $@ $(filter-out FORCE,$^)

$(ECO_BANK)/6_final.gds: $(ECO_BUILD)/stamps/bank_gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(ECO_BANK)/klayout.lyt \
	  --lef-files $(CELL_LEFS) $(sfe_bank_LEFS) --reference-dir $(ECO_BANK)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=sfe_bank -rd in_def=$(ECO_BANK)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= \
	  -rd out_file=$@ -rd tech_file=$(ECO_BANK)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_BANK)/logs/gds.log 2>&1 || \
	  { tail -20 $(ECO_BANK)/logs/gds.log; rm -f $@; exit 1; }

# Views for the top, one session a corner
$(ECO_BUILD)/stamps/views: $(ECO_BANK)/6_final.odb flow/stages/views.tcl flow/sfe_bank/setup.tcl \
    flow/sfe_bank/clock.tcl constraints/sfe_bank.sdc $(FLOW_LIB) FORCE
	@tools/stamp.sh $@ $(filter-out FORCE,$^)

$(ECO_BANK)/views/sfe_bank_%.lib: $(ECO_BUILD)/stamps/views
	mkdir -p $(ECO_BANK)/views $(ECO_BANK)/logs
	BUILD=$(ECO_BUILD) DESIGN=sfe_bank CORNER=$* VIEWS_FROM=6_final \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	  -log $(ECO_BANK)/logs/views_$*.log flow/stages/views.tcl

$(ECO_BANK)/views/sfe_bank.lef: $(ECO_BANK)/views/sfe_bank_SS.lib
	@test -f $@

# The top stays as built: its GDS is streamed again with the changed bank
$(ECO_BUILD)/stamps/top_gds: $(BUILD)/sfe/6_final.def $(ECO_BANK)/6_final.gds FORCE
	@tools/stamp.sh $@ $(filter-out FORCE,$^)

$(ECO_BUILD)/sfe/6_final.gds: $(ECO_BUILD)/stamps/top_gds $(ECO_BANK)/views/sfe_bank.lef
	mkdir -p $(ECO_BUILD)/sfe/logs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(BUILD)/sfe/klayout_eco.lyt \
	  --lef-files $(CELL_LEFS) $(ECO_BANK)/views/sfe_bank.lef --reference-dir $(BUILD)/sfe
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=sfe -rd in_def=$(BUILD)/sfe/6_final.def \
	  -rd in_files="$(CELL_GDS) $(ECO_BANK)/6_final.gds" -rd seal_file= -rd layer_map= \
	  -rd out_file=$@ -rd tech_file=$(BUILD)/sfe/klayout_eco.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_BUILD)/sfe/logs/gds.log 2>&1 || \
	  { tail -20 $(ECO_BUILD)/sfe/logs/gds.log; rm -f $@; exit 1; }

# The revision's synthesized netlist, for its sign-off run, is the changed
# RTL's reference netlist
$(ECO_BANK)/1_synth.v: $(ECO_REF)/new/sfe_bank/1_synth.v
	mkdir -p $(ECO_BANK)
	cp $< $@

eco-patch: $(ECO_BANK)/eco_patch.tcl
eco-bank: $(ECO_BANK)/6_final.gds $(ECO_BANK)/1_synth.v
eco-views: $(ECO_BANK)/views/sfe_bank_SS.lib $(ECO_BANK)/views/sfe_bank_TT.lib $(ECO_BANK)/views/sfe_bank_FF.lib
eco-top: $(ECO_BUILD)/sfe/6_final.gds
eco: eco-bank eco-views eco-top
