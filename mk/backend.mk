# GDS, hand-off views and sign-off of the routed levels
#
#   make shard-gds top-gds            merged GDS of a level (build/LEVEL/final.gds)
#   make handoff                      both levels' views in build/handoff/LEVEL: GDS, LEF, Liberty
#                                     per corner, netlist, SPEF, SDC per mode, compliance report
#   make shard-handoff top-handoff    the same for one level
#   make shard-eco top-eco            the ECO round on the routed database
#   make signoff                      both levels from a clean checkout, then the sign-off runs

KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
lli_shard_BLOCK_GDS :=
lli_top_BLOCK_GDS := $(BUILD)/lli_shard/final.gds
MODES := func shift
CORNERS := SS TT FF

# GDS
# The SRAM stand-ins have no layout, so their cells stay empty.
define level_gds
$(BUILD)/$(1)/gds.hash: $(BUILD)/$(1)/final.hash $($(1)_BLOCK_GDS:final.gds=gds.hash) FORCE
	$$(call hash_inputs,$(BUILD)/$(1)/final.hash flow/gds.py $($(1)_BLOCK_GDS:final.gds=gds.hash),)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.hash | $(BUILD)/$(1)/final.odb $($(1)_BLOCK_GDS)
	set -o pipefail; klayout -zz -r flow/gds.py -rd tech=$(KLAYOUT_TECH) -rd routed=$(BUILD)/$(1)/final.def \
	  -rd lefs="$(CELL_LEFS) $(foreach sram,$($(1)_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(filter %.lef,$($(1)_VIEWS))" \
	  -rd cells="$(CELL_GDS) $($(1)_BLOCK_GDS)" -rd empty='fake(ram|regfile)_.*' -rd out=$$@ \
	  2>&1 | tee $(BUILD)/$(1)/logs/gds.log
endef
$(foreach level,$(LEVELS),$(eval $(call level_gds,$(level))))

# Views of the top level, as the shard's come from mk/flow.mk
$(BUILD)/lli_top/abstract.sdc: FORCE
	$(call driverless_sdc,constraints/lli_top.func.sdc)

$(BUILD)/lli_top/abstract.hash: $(BUILD)/lli_top/final.hash FORCE
	$(call hash_inputs,$< flow/abstract.tcl $(FLOW_COMMON) constraints/lli_top.func.sdc,$(THREADS))

$(BUILD)/lli_top/lli_top_%.lib: $(BUILD)/lli_top/abstract.hash $(BUILD)/lli_top/abstract.sdc \
  | $(BUILD)/lli_top/final.odb
	$(call run_stage,lli_top,flow/abstract.tcl,abstract_$*,FLOW_CORNER=$*)

$(BUILD)/lli_top/lli_top.lef: $(BUILD)/lli_top/lli_top_SS.lib

# Constraints per mode, with the port budgets counted from this layout's clock arrivals
define mode_sdc
$(BUILD)/$(1)/sdc_$(2).hash: $(BUILD)/$(1)/final.hash FORCE
	$$(call hash_inputs,$(BUILD)/$(1)/final.hash constraints/$(1).$(2).sdc flow/write_sdc.tcl,)

$(BUILD)/$(1)/$(1).$(2).sdc: $(BUILD)/$(1)/sdc_$(2).hash | $(BUILD)/$(1)/final.odb
	$$(call run_stage,$(1),flow/write_sdc.tcl,sdc_$(2),FLOW_MODE=$(2))
endef
$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(eval $(call mode_sdc,$(level),$(mode)))))

# Hand-off
# One folder per level under build/handoff, with the compliance report of the same layout.
HANDOFF := $(BUILD)/handoff
handoff_build_lli_shard = $(BUILD)/lli_shard
handoff_build_lli_top = $(BUILD)/lli_top
handoff_files = $(handoff_build_$(1))/final.gds $(handoff_build_$(1))/$(1).lef \
  $(foreach corner,$(CORNERS),$(handoff_build_$(1))/$(1)_$(corner).lib) $(handoff_build_$(1))/final.odb \
  $(foreach mode,$(MODES),$(handoff_build_$(1))/$(1).$(mode).sdc)

define level_handoff
.PHONY: handoff-$(1)
handoff-$(1): $(call handoff_files,$(1)) check-compliance-$(1)
	rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
	cp $(handoff_build_$(1))/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(handoff_build_$(1))/final.v $(HANDOFF)/$(1)/$(1).v
	cp $(handoff_build_$(1))/$(1).spef $(handoff_build_$(1))/$(1).lef $(HANDOFF)/$(1)/
	cp $(foreach corner,$(CORNERS),$(handoff_build_$(1))/$(1)_$(corner).lib) $(HANDOFF)/$(1)/
	cp $(foreach mode,$(MODES),$(handoff_build_$(1))/$(1).$(mode).sdc) $(HANDOFF)/$(1)/
	cp $(BUILD)/checks/final/compliance/$(1).rpt $(HANDOFF)/$(1)/$(1).compliance.rpt
	cd $(HANDOFF)/$(1) && sha256sum * > SHA256SUMS
endef
$(foreach level,$(LEVELS),$(eval $(call level_handoff,$(level))))

.PHONY: handoff shard-gds top-gds shard-handoff top-handoff shard-eco top-eco signoff
handoff: handoff-lli_shard handoff-lli_top
shard-gds: $(BUILD)/lli_shard/final.gds
top-gds: $(BUILD)/lli_top/final.gds
shard-handoff: handoff-lli_shard
top-handoff: handoff-lli_top
shard-eco: $(BUILD)/lli_shard/eco.odb
top-eco: $(BUILD)/lli_top/eco.odb

# Sign-off
# One level at a time, since a whole run takes most of the machine's memory.
# SIGNOFF_FLAGS=--record writes the figures to runs/signoff.csv, --release applies the
# release bars.
SIGNOFF_FLAGS ?=
# The top's sign-off reads the shard's LEF, GDS and timing view of every corner.
signoff: $(BUILD)/lli_shard/final.gds $(BUILD)/lli_top/final.gds $(BUILD)/lli_top/lli_top.lef shard-abstract \
  $(foreach mode,$(MODES),$(BUILD)/lli_top/lli_top.$(mode).sdc)
	status=0; \
	signoff run signoff/lli_shard.toml -j 4 $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/lli_top.toml -j 4 $(SIGNOFF_FLAGS) || status=1; \
	$(CHECK_MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
