# ============================================================================
# Makefile : synthesis and physical flow of sfe_bank and sfe
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE   ?= python3
BUILD        ?= build
RTL          ?= rtl
THREADS      := 8
YOSYS        ?= yosys
OPENROAD     ?= openroad

export TMPDIR := /tmp
export FLOW_HOME PLATFORM_DIR BUILD THREADS

# A new tool build or kit reruns every stage, as a changed input does
export TOOL_ID := $(shell tools/stage_digests.sh --tools | tr -s ' \n' ' ')

.PHONY: all synth floorplan place cts route final views images check-floorplan digests early clean FORCE
.DELETE_ON_ERROR:

# Threads of each level's stages. Results repeat only at the same count.
# The top's routing stages take most of the build, so it gets more.
sfe_bank_THREADS := 8
sfe_THREADS      := 12

# Every tool session takes its level's threads, so sessions run one at a time
.NOTPARALLEL:

all: place

# ============================================================================
# Sources
# ============================================================================

sfe_bank_RTL := $(RTL)/sfe_pkg.sv \
                $(sort $(wildcard $(RTL)/sfe_bank*.sv) $(wildcard $(RTL)/sfe_sram_*.sv)) \
                $(RTL)/sfe_clock_gate.sv
sfe_RTL      := $(RTL)/sfe_pkg.sv \
                $(filter-out $(sfe_bank_RTL),$(sort $(wildcard $(RTL)/sfe*.sv)))

FLOW_LIB     := $(sort $(wildcard flow/lib/*.tcl))

# Procedures of a level's own clock structure
sfe_bank_CLOCK :=
sfe_CLOCK      := flow/sfe/clock_trunk.tcl
BANK_VIEWS   := $(BUILD)/sfe_bank/views/sfe_bank.lef \
                $(BUILD)/sfe_bank/views/sfe_bank_SS.lib \
                $(BUILD)/sfe_bank/views/sfe_bank_TT.lib \
                $(BUILD)/sfe_bank/views/sfe_bank_FF.lib \
                $(BUILD)/sfe_bank/views/sfe_bank_SS_clock.txt \
                $(BUILD)/sfe_bank/views/sfe_bank_TT_clock.txt \
                $(BUILD)/sfe_bank/views/sfe_bank_FF_clock.txt

# Blocks whose views each level reads, and the LEFs of its macros
sfe_bank_BLOCKS :=
sfe_BLOCKS      := $(BANK_VIEWS)
sfe_bank_LEFS   := $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
sfe_LEFS        := $(BUILD)/sfe_bank/views/sfe_bank.lef
CELL_LEFS       := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_GDS        := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                   $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# Layouts of the hardened blocks that each level places
sfe_bank_GDS    :=
sfe_GDS         := $(BUILD)/sfe_bank/6_final.gds

# ============================================================================
# Stage rules
# ============================================================================
# A stage reruns only when the stamp of its inputs changes. The stamp is
# rewritten only when the content of an input changes, so a rebuilt input
# with the same content stops the chain there.

run_time = /usr/bin/time -f '%e s, %M kB' -o $(BUILD)/$(1)/logs/$(2).time
run_openroad = mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports && \
               DESIGN=$(1) THREADS=$($(1)_THREADS) $(call run_time,$(1),$(2)) \
               $(OPENROAD) -no_init -no_splash -exit -threads $($(1)_THREADS) \
               -log $(BUILD)/$(1)/logs/$(2).log flow/stages/$(2).tcl

define level
$(BUILD)/$(1)/stamps/synth: $$($(1)_RTL) flow/synth.tcl flow/$(1)/setup.tcl $$($(1)_BLOCKS) FORCE
	@tools/stamp.sh $$@ $$(filter-out FORCE,$$^) -v "$$($(1)_RTL)"

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/stamps/synth
	mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	DESIGN=$(1) RTL_FILES="$$($(1)_RTL)" $(call run_time,$(1),synth) \
	  $(YOSYS) -q -c flow/synth.tcl -l $(BUILD)/$(1)/logs/synth.log

$(BUILD)/$(1)/stamps/floorplan: $(BUILD)/$(1)/1_synth.v flow/stages/floorplan.tcl \
    flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl constraints/$(1).sdc $(FLOW_LIB) $$($(1)_BLOCKS) FORCE
	@tools/stamp.sh $$@ $$(filter-out FORCE,$$^)

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/stamps/floorplan
	$(call run_openroad,$(1),floorplan)

$(BUILD)/$(1)/stamps/place: $(BUILD)/$(1)/2_floorplan.odb flow/stages/place.tcl \
    flow/$(1)/setup.tcl flow/$(1)/clock.tcl constraints/$(1).sdc $(FLOW_LIB) $$($(1)_BLOCKS) FORCE
	@tools/stamp.sh $$@ $$(filter-out FORCE,$$^)

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/stamps/place
	$(call run_openroad,$(1),place)

$(BUILD)/$(1)/stamps/cts: $(BUILD)/$(1)/3_place.odb flow/stages/cts.tcl \
    flow/$(1)/setup.tcl flow/$(1)/clock.tcl $$($(1)_CLOCK) constraints/$(1).sdc $(FLOW_LIB) $$($(1)_BLOCKS) FORCE
	@tools/stamp.sh $$@ $$(filter-out FORCE,$$^)

$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/stamps/cts
	$(call run_openroad,$(1),cts)

$(BUILD)/$(1)/stamps/global_route: $(BUILD)/$(1)/4_cts.odb flow/stages/global_route.tcl \
    flow/$(1)/setup.tcl constraints/$(1).sdc $(FLOW_LIB) $$($(1)_BLOCKS) FORCE
	@tools/stamp.sh $$@ $$(filter-out FORCE,$$^)

$(BUILD)/$(1)/5_1_global_route.odb: $(BUILD)/$(1)/stamps/global_route
	$(call run_openroad,$(1),global_route)

$(BUILD)/$(1)/stamps/route: $(BUILD)/$(1)/5_1_global_route.odb flow/stages/route.tcl \
    flow/$(1)/setup.tcl constraints/$(1).sdc $(FLOW_LIB) $$($(1)_BLOCKS) FORCE
	@tools/stamp.sh $$@ $$(filter-out FORCE,$$^)

$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/stamps/route
	$(call run_openroad,$(1),route)

$(BUILD)/$(1)/stamps/eco: $(BUILD)/$(1)/5_route.odb flow/stages/eco.tcl flow/stages/eco_extract.tcl \
    flow/stages/eco_swap.tcl flow/eco/pin_access.tcl flow/$(1)/setup.tcl flow/$(1)/eco.tcl constraints/$(1).sdc $(FLOW_LIB) $$($(1)_BLOCKS) FORCE
	@tools/stamp.sh $$@ $$(filter-out FORCE,$$^)

# Repair and routing, then threshold swaps on the rerouted level's own
# extraction
$(BUILD)/$(1)/5_eco.odb: $(BUILD)/$(1)/stamps/eco
	$(call run_openroad,$(1),eco)
	$(call run_openroad,$(1),eco_swap)

$(BUILD)/$(1)/stamps/finish: $(BUILD)/$(1)/5_eco.odb flow/stages/finish.tcl flow/stages/eco_extract.tcl \
    flow/eco/pin_access.tcl flow/$(1)/setup.tcl $(wildcard flow/$(1)/finish.tcl) constraints/$(1).sdc $(FLOW_LIB) $$($(1)_BLOCKS) FORCE
	@tools/stamp.sh $$@ $$(filter-out FORCE,$$^)

$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/stamps/finish
	$(call run_openroad,$(1),finish)

$(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.sdc: $(BUILD)/$(1)/6_final.odb
	@test -f $$@

# GDS from the final DEF, the platform's cell layouts and the GDS of the
# hardened blocks. KLayout finds the LEFs of its technology file from the
# DEF's folder, so the file is made there. The SRAM macros have no layout in
# the platform, and their cells stay empty, as the platform's own flow
# allows for every fake.* cell. The GDS carries the date it was written, so
# it is remade only when the content of the DEF or of a block's GDS
# changes; remade by date, the bank's GDS was written again after its
# sign-off (run 20).
$(BUILD)/$(1)/stamps/gds: $(BUILD)/$(1)/6_final.def $$($(1)_GDS) FORCE
	@tools/stamp.sh $$@ $$(filter-out FORCE,$$^)

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/stamps/gds
	mkdir -p $(BUILD)/$(1)/logs
	$$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(BUILD)/$(1)/klayout.lyt \
	  --lef-files $(CELL_LEFS) $$($(1)_LEFS) --reference-dir $(BUILD)/$(1)
	GDS_ALLOW_EMPTY='fake.*' $(call run_time,$(1),gds) \
	  klayout -zz -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/6_final.def \
	  -rd in_files="$(CELL_GDS) $$($(1)_GDS)" -rd seal_file= -rd layer_map= \
	  -rd out_file=$$@ -rd tech_file=$(BUILD)/$(1)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/$(1)/logs/gds.log 2>&1 || \
	  { tail -20 $(BUILD)/$(1)/logs/gds.log; rm -f $$@; exit 1; }
	@grep -E 'ERROR|WARNING' $(BUILD)/$(1)/logs/gds.log || true

$(BUILD)/$(1)/3_place.png: $(BUILD)/$(1)/3_place.odb tools/layout_image.py
	$$(PYTHON_EXE) tools/layout_image.py --def $(BUILD)/$(1)/3_place.def \
	  $$(addprefix --lef ,$(CELL_LEFS) $$($(1)_LEFS)) --out $$@

$(BUILD)/$(1)/6_final.png: $(BUILD)/$(1)/6_final.def tools/layout_image.py
	$$(PYTHON_EXE) tools/layout_image.py --def $(BUILD)/$(1)/6_final.def \
	  $$(addprefix --lef ,$(CELL_LEFS) $$($(1)_LEFS)) --out $$@

# Placed level against its floorplan and scan rules. CHECK_DB names another
# database of the level, such as a scratch copy. Only a PASS line passes, so
# a check that stops early fails.
$(1)-check-floorplan: $(BUILD)/$(1)/3_place.odb
	mkdir -p $(BUILD)/$(1)/reports
	-DESIGN=$(1) CHECK_DB="$$(CHECK_DB)" $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	  tools/check_floorplan.tcl > $(BUILD)/$(1)/reports/check_floorplan.txt 2>&1
	@grep -v '^\[INFO' $(BUILD)/$(1)/reports/check_floorplan.txt
	@grep -q '^CHECK PASS' $(BUILD)/$(1)/reports/check_floorplan.txt || \
	  { grep -q '^CHECK FAIL' $(BUILD)/$(1)/reports/check_floorplan.txt || \
	    echo "CHECK FAIL $(1): the check stopped before its result"; exit 1; }

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-final
.PHONY: $(1)-image $(1)-final-image $(1)-clean $(1)-check-floorplan
$(1)-synth: $(BUILD)/$(1)/1_synth.v
$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(1)-place: $(BUILD)/$(1)/3_place.odb
$(1)-cts: $(BUILD)/$(1)/4_cts.odb
$(1)-route: $(BUILD)/$(1)/5_route.odb
$(1)-final: $(BUILD)/$(1)/6_final.gds
$(1)-image: $(BUILD)/$(1)/3_place.png
$(1)-final-image: $(BUILD)/$(1)/6_final.png
$(1)-clean:
	rm -rf $(BUILD)/$(1)
endef

$(eval $(call level,sfe_bank))
$(eval $(call level,sfe))

# Bank views for the top, one session for each corner, from the routed
# database. CI, which stops at placement, takes them from the placed one
# (VIEWS_FROM=3_place), which is enough for the top's synthesis and its
# early checks.
VIEWS_FROM ?= 6_final
export VIEWS_FROM

$(BUILD)/sfe_bank/stamps/views: $(BUILD)/sfe_bank/$(VIEWS_FROM).odb flow/stages/views.tcl \
    flow/sfe_bank/setup.tcl flow/sfe_bank/clock.tcl constraints/sfe_bank.sdc $(FLOW_LIB) FORCE
	@tools/stamp.sh $@ $(filter-out FORCE,$^) -v "$(VIEWS_FROM)"

$(BUILD)/sfe_bank/views/sfe_bank_%.lib: $(BUILD)/sfe_bank/stamps/views
	mkdir -p $(BUILD)/sfe_bank/views $(BUILD)/sfe_bank/logs
	DESIGN=sfe_bank CORNER=$* $(call run_time,sfe_bank,views_$*) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	  -log $(BUILD)/sfe_bank/logs/views_$*.log flow/stages/views.tcl

$(BUILD)/sfe_bank/views/sfe_bank.lef: $(BUILD)/sfe_bank/views/sfe_bank_SS.lib
	@test -f $@

$(BUILD)/sfe_bank/views/sfe_bank_%_clock.txt: $(BUILD)/sfe_bank/views/sfe_bank_%.lib
	@test -f $@

# ============================================================================
# Aggregate targets
# ============================================================================

synth: sfe_bank-synth sfe-synth
floorplan: sfe_bank-floorplan sfe-floorplan
place: sfe_bank-place sfe-place
cts: sfe_bank-cts sfe-cts
route: sfe_bank-route sfe-route
final: sfe_bank-final sfe-final
views: $(BANK_VIEWS)
images: sfe_bank-image sfe-image

check-floorplan: sfe_bank-check-floorplan sfe-check-floorplan

# Tool identity and stage output hashes, to compare builds across machines
digests:
	@tools/stage_digests.sh $(BUILD) | tee $(BUILD)/digests.txt

# Constraints and taps of the placed levels
early: $(BUILD)/sfe_bank/3_place.odb $(BUILD)/sfe/3_place.odb
	signoff run signoff/sfe_bank.toml --early $(BUILD)/sfe_bank/3_place.odb
	signoff run signoff/sfe.toml --early $(BUILD)/sfe/3_place.odb

clean: sfe_bank-clean sfe-clean

FORCE:

-include mk/*.mk
