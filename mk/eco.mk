# Release 2.1: ERRORS bit 4 as a metal-only ECO on the spare cells of release 2.0's routed top
#
#   make eco-src         the patched copy of the sources (build/lli_top_eco/src)
#   make eco-synth       its synthesis (build/lli_top_eco/synth.v), the reference of equiv
#   make top-eco-final   the metal-only stage on build/lli_top/final.odb, then the final files
#
# The sources stay release 2.0's. Each patch in eco/ applies with patch -p1 to a copy of rtl/,
# tb/ and tests/, and the ECO level reads that copy. The stages below are redone when the
# content of their inputs changes, like those of mk/flow.mk.

ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(sort $(wildcard rtl/*.vh rtl/*/*.v tb/* tests/cases/*))
lli_top_eco_RTL = $(addprefix $(ECO_SRC)/,$(lli_top_RTL))

# Patched copy
$(ECO)/src.hash: FORCE
	$(call hash_inputs,$(ECO_PATCHES) $(ECO_SOURCES),)

$(ECO_SRC)/patched: $(ECO)/src.hash
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# Synthesis of the patched copy, with the script and constraints of release 2.0
# Its digest reads the patched RTL alone, so that a change to the bench redoes no layout.
$(ECO)/synth.hash: $(ECO_SRC)/patched $(SHARD_VIEWS) FORCE
	$(call hash_inputs,$(lli_top_eco_RTL) $(wildcard $(ECO_SRC)/$(RTL_INCLUDE)/*.vh) constraints/lli_top.func.sdc \
	  tools/synth.tcl $(BUILD)/lli_shard/lli_shard_SS.lib,$(THREADS))

$(ECO)/synth.v: $(ECO)/synth.hash | $(ECO_SRC)/patched
	@mkdir -p $(@D)/logs
	set -o pipefail; SYNTH_TOP=lli_top SYNTH_OUT=$(@D) SYNTH_INCLUDE=$(ECO_SRC)/$(RTL_INCLUDE) \
	  SYNTH_FILES="$(lli_top_eco_RTL)" SYNTH_SDC=constraints/lli_top.func.sdc SYNTH_BLACKBOX="" \
	  SYNTH_MACRO_LIBS="$(foreach sram,$(lli_top_SRAMS),$(NLDM)/$(sram).lib) $(filter %.lib,$(lli_top_VIEWS))" \
	  $(SYNTH_RUN) 2>&1 | tee $(@D)/logs/synth.log

.PHONY: eco-src eco-synth
eco-src: $(ECO_SRC)/patched
eco-synth: $(ECO)/synth.v

# The metal-only stage on release 2.0's routed top
#   plan     flow/eco_plan.py finds the change's signals in the routed netlist by simulation,
#            takes the nearest spare group that holds the cells, and writes the rewiring
#   spares   the rewiring in the layout database; the touched nets lose their wires
#   route    the touched nets routed on M1 to M4, every other wire held
#   load     the routed DEF read back as the stage's database
ECO_START := $(BUILD)/lli_top/final.odb
ECO_TOP_LAYER := M4
ECO_CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ECO_MACRO_LEFS = $(foreach sram,$(lli_top_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(BUILD)/lli_shard/lli_shard.lef

define eco_stage
@mkdir -p $(ECO)/logs
set -o pipefail; FLOW_LEVEL=lli_top FLOW_BUILD=$(ECO) FLOW_BLOCK_VIEWS=$(BUILD)/lli_shard $(2) \
  $(PNR_RUN) $(1) 2>&1 | tee $(ECO)/logs/$(3).log
endef

$(ECO)/plan.hash: $(BUILD)/lli_top/final.hash FORCE
	$(call hash_inputs,$(BUILD)/lli_top/final.hash flow/eco_plan.py flow/lli_top/settings.tcl,$(ECO_TOP_LAYER))

$(ECO)/plan.tcl: $(ECO)/plan.hash | $(ECO_START)
	@mkdir -p $(ECO)/logs $(ECO)/reports
	set -o pipefail; $(PYTHON_EXE) flow/eco_plan.py --netlist $(BUILD)/lli_top/final.v --def $(BUILD)/lli_top/final.def \
	  $(foreach lib,$(SS_LIBS),--liberty $(lib)) $(foreach lef,$(ECO_CELL_LEFS),--lef $(lef)) \
	  --settings flow/lli_top/settings.tcl --tcl $@ --nets $(ECO)/touched_nets.txt --used $(ECO)/spares_used.txt \
	  --frozen $(ECO)/frozen.toml --top-layer $(ECO_TOP_LAYER) --report $(ECO)/reports/eco_plan.rpt 2>&1 | tee $(ECO)/logs/plan.log

$(ECO)/spares.hash: $(ECO)/plan.hash FORCE
	$(call hash_inputs,$(ECO)/plan.hash flow/eco_spares.tcl $(FLOW_COMMON) flow/lli_top/settings.tcl,$(THREADS))

$(ECO)/eco_logic.def: $(ECO)/spares.hash | $(ECO)/plan.tcl
	$(call eco_stage,flow/eco_spares.tcl,ECO_START=$(ECO_START) ECO_PLAN=$(ECO)/plan.tcl ECO_NETS=$(ECO)/touched_nets.txt,spares)

$(ECO)/route.hash: $(ECO)/spares.hash FORCE
	$(call hash_inputs,$(ECO)/spares.hash flow/eco_route.tcl $(wildcard flow/eco_splice.py) $(FLOW_COMMON) \
	  flow/lli_top/settings.tcl,$(THREADS))

$(ECO)/eco_routed.def: $(ECO)/route.hash | $(ECO)/eco_logic.def
	$(call eco_stage,flow/eco_route.tcl,ECO_DEF_IN=$(ECO)/eco_logic.def ECO_NETS=$(ECO)/touched_nets.txt \
	  ECO_DEF_OUT=$@ ECO_TOP_LAYER=$(ECO_TOP_LAYER),route)

$(ECO)/eco.hash: $(ECO)/route.hash $(lli_top_VIEWS) FORCE
	$(call hash_inputs,$(ECO)/route.hash flow/eco_load.tcl $(FLOW_COMMON) $(lli_top_VIEWS),$(THREADS))

$(ECO)/eco.odb: $(ECO)/eco.hash | $(ECO)/eco_routed.def
	$(call eco_stage,flow/eco_load.tcl,ECO_DEF=$(ECO)/eco_routed.def,load)

$(ECO)/final.hash: $(ECO)/eco.hash FORCE
	$(call hash_inputs,$(ECO)/eco.hash flow/final.tcl $(FLOW_COMMON) constraints/lli_top.func.sdc,$(THREADS))

$(ECO)/final.odb: $(ECO)/final.hash | $(ECO)/eco.odb
	$(call eco_stage,flow/final.tcl,,final)

# GDS, views and constraints of the ECO's top, as mk/backend.mk makes them for release 2.0
$(ECO)/gds.hash: $(ECO)/final.hash $(BUILD)/lli_shard/gds.hash FORCE
	$(call hash_inputs,$(ECO)/final.hash flow/gds.py $(BUILD)/lli_shard/gds.hash,)

$(ECO)/final.gds: $(ECO)/gds.hash | $(ECO)/final.odb $(BUILD)/lli_shard/final.gds
	set -o pipefail; klayout -zz -r flow/gds.py -rd tech=$(KLAYOUT_TECH) -rd routed=$(ECO)/final.def \
	  -rd lefs="$(CELL_LEFS) $(ECO_MACRO_LEFS)" -rd cells="$(CELL_GDS) $(BUILD)/lli_shard/final.gds" \
	  -rd empty='fake(ram|regfile)_.*' -rd out=$@ 2>&1 | tee $(ECO)/logs/gds.log

$(ECO)/abstract.sdc: FORCE
	$(call driverless_sdc,constraints/lli_top.func.sdc)

$(ECO)/abstract.hash: $(ECO)/final.hash FORCE
	$(call hash_inputs,$< flow/abstract.tcl $(FLOW_COMMON) constraints/lli_top.func.sdc,$(THREADS))

$(ECO)/lli_top_%.lib: $(ECO)/abstract.hash $(ECO)/abstract.sdc | $(ECO)/final.odb
	$(call eco_stage,flow/abstract.tcl,FLOW_CORNER=$*,abstract_$*)

$(ECO)/lli_top.lef: $(ECO)/lli_top_SS.lib

define eco_mode_sdc
$(ECO)/sdc_$(1).hash: $(ECO)/final.hash FORCE
	$$(call hash_inputs,$(ECO)/final.hash constraints/lli_top.$(1).sdc flow/write_sdc.tcl,)

$(ECO)/lli_top.$(1).sdc: $(ECO)/sdc_$(1).hash | $(ECO)/final.odb
	$$(call eco_stage,flow/write_sdc.tcl,FLOW_MODE=$(1),sdc_$(1))
endef
$(foreach mode,$(MODES),$(eval $(call eco_mode_sdc,$(mode))))

.PHONY: top-eco-plan top-eco-spares top-eco-route top-eco-final eco-gds eco-abstract eco-spares-list frozen-table
top-eco-plan: $(ECO)/plan.tcl
top-eco-spares: $(ECO)/eco_logic.def
top-eco-route: $(ECO)/eco_routed.def
top-eco-final: $(ECO)/final.odb
eco-gds: $(ECO)/final.gds
eco-abstract: $(foreach corner,$(CORNERS),$(ECO)/lli_top_$(corner).lib) $(ECO)/lli_top.lef

# Committed outputs of the plan: the spares it used, for make check-spares, and the frozen
# table of the ECO level's sign-off. Sign-off holds both to the built ones.
eco-spares-list: $(ECO)/plan.tcl
	cp $(ECO)/spares_used.txt eco/spares_used.txt

frozen-table: $(ECO)/plan.tcl
	cp $(ECO)/frozen.toml signoff/lli_top_eco.frozen.toml

# Picture of the ECO's top
doc/lli_top_eco.png: $(ECO)/final.hash flow/image.tcl | $(ECO)/final.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO)/final.def IMAGE_PNG=$@ IMAGE_RESOLUTION=0.25 \
	  IMAGE_LEFS="$(ECO_MACRO_LEFS)" openroad -no_splash -exit flow/image.tcl

# The touched nets over the cells around them
doc/lli_top_eco_change.png: $(ECO)/final.hash flow/eco_image.tcl | $(ECO)/final.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO)/final.def IMAGE_PNG=$@ IMAGE_RESOLUTION=0.02 \
	  IMAGE_NETS=$(ECO)/touched_nets.txt IMAGE_LEFS="$(ECO_MACRO_LEFS)" openroad -gui -no_splash -exit flow/eco_image.tcl

.PHONY: eco-image
eco-image: doc/lli_top_eco.png doc/lli_top_eco_change.png

# Setup and hold of the change's new paths at SS and FF, for the stage's record
.PHONY: eco-paths
eco-paths: $(ECO)/final.odb
	@mkdir -p $(ECO)/logs
	@for corner in SS FF; do \
	  FLOW_LEVEL=lli_top FLOW_BUILD=$(ECO) FLOW_BLOCK_VIEWS=$(BUILD)/lli_shard FLOW_CORNER=$$corner \
	    $(PNR_RUN) flow/eco_paths.tcl > $(ECO)/logs/paths_$$corner.log 2>&1 \
	    || { tail -5 $(ECO)/logs/paths_$$corner.log; exit 1; }; \
	  grep '^eco_paths' $(ECO)/logs/paths_$$corner.log || exit 1; \
	done
