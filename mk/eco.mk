# Release 1.2: a functional change as an ECO on the routed top of release 1.1
#
#   make eco-src         the patched copy of the sources (build/lli_top_eco/src)
#   make eco-synth       its synthesis (build/lli_top_eco/synth.v)
#   make top-eco-final   the ECO stage on build/lli_top/final.odb, then the final files
#
# The sources of release 1.1 stay as they are. Each patch in eco/ applies with patch -p1 to a
# copy of rtl/, tb/ and tests/, and the ECO reads that copy. The stages below are redone when
# the content of their inputs changes, like those of mk/flow.mk.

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

# Synthesis of the patched copy, with the script and constraints of release 1.1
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

# Cones to copy, from the two netlists and the routed top of release 1.1
ECO_START := $(BUILD)/lli_top/final.odb
ECO_MACRO_LEFS = $(foreach sram,$(lli_top_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(BUILD)/lli_shard/lli_shard.lef
ECO_LIBERTY = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(firstword $(sort $(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))))

$(ECO)/cones.hash: $(ECO)/synth.hash $(BUILD)/lli_top/final.hash FORCE
	$(call hash_inputs,$(ECO)/synth.hash $(BUILD)/lli_top/final.hash flow/eco_cones.py,)

$(ECO)/cones.tcl: $(ECO)/cones.hash | $(ECO)/synth.v $(ECO_START)
	set -o pipefail; $(PYTHON_EXE) flow/eco_cones.py --old $(BUILD)/lli_top/synth.v --new $(ECO)/synth.v \
	  --routed $(BUILD)/lli_top/final.v $(foreach lef,$(ECO_MACRO_LEFS),--lef $(lef)) \
	  $(foreach lib,$(ECO_LIBERTY),--liberty $(lib)) --out $(ECO)/cones.json --tcl $@ \
	  2>&1 | tee $(ECO)/logs/cones.log

# The ECO stage and the final files
# FLOW_LEVEL stays lli_top, so that the stage reads the top's settings and constraints.
define eco_stage
@mkdir -p $(ECO)/logs
set -o pipefail; FLOW_LEVEL=lli_top FLOW_BUILD=$(ECO) FLOW_BLOCK_VIEWS=$(BUILD)/lli_shard $(2) \
  $(PNR_RUN) $(1) 2>&1 | tee $(ECO)/logs/$(3).log
endef

$(ECO)/eco.hash: $(ECO)/cones.hash $(lli_top_VIEWS) FORCE
	$(call hash_inputs,$(ECO)/cones.hash flow/eco_patch.tcl $(FLOW_COMMON) flow/lli_top/settings.tcl \
	  constraints/lli_top.func.sdc constraints/lli_top.flow.sdc $(lli_top_VIEWS),$(THREADS))

$(ECO)/eco.odb: $(ECO)/eco.hash | $(ECO)/cones.tcl
	$(call eco_stage,flow/eco_patch.tcl,ECO_START=$(ECO_START) ECO_CONES=$(ECO)/cones.tcl,eco)

$(ECO)/final.hash: $(ECO)/eco.hash FORCE
	$(call hash_inputs,$(ECO)/eco.hash flow/final.tcl $(FLOW_COMMON),$(THREADS))

$(ECO)/final.odb: $(ECO)/final.hash | $(ECO)/eco.odb
	$(call eco_stage,flow/final.tcl,,final)

# GDS, views and constraints of the ECO's top, as mk/backend.mk makes them for release 1.1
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

.PHONY: top-eco-patch top-eco-final eco-gds eco-abstract
top-eco-patch: $(ECO)/eco.odb
top-eco-final: $(ECO)/final.odb
eco-gds: $(ECO)/final.gds
eco-abstract: $(foreach corner,$(CORNERS),$(ECO)/lli_top_$(corner).lib) $(ECO)/lli_top.lef

# Frozen table of the ECO's sign-off, from the ECO stage's report
# make frozen-table copies the built one over the committed file.
$(ECO)/frozen.toml: $(ECO)/eco.hash scripts/frozen_except.py | $(ECO)/eco.odb
	$(PYTHON_EXE) scripts/frozen_except.py $(ECO)/reports/eco_patch.rpt $@

.PHONY: frozen-table
frozen-table: $(ECO)/frozen.toml
	cp $< signoff/lli_top_eco.frozen.toml

# Proof of the ECO's routed netlist against the patched RTL, scan shift held off
# The scan outputs come off a copy of the netlist, as they come off the reference. Both
# designs start from the two resets, and with two clocks the crossings are left to
# sign-off's own check.
comma := ,
ECO_EQUIV_RESET := reset: {core_rst_n: 0$(comma) reg_rst_n: 0}
.PHONY: eco-equiv
eco-equiv: $(ECO)/final.odb
	$(PYTHON_EXE) -c "import re, sys; text = open(sys.argv[1]).read(); \
	  text = re.sub(r',\s*scan_out\)', ')', text, count=1); \
	  text = re.sub(r'output \[8:0\] scan_out;', 'wire [8:0] scan_out;', text, count=1); \
	  open(sys.argv[2], 'w').write(text)" $(ECO)/final.v $(ECO)/final.noscan.v
	$(call equivalence_check,lli_top,$(realpath $(BUILD))/lli_top_eco/equivalence,$(ECO)/final.noscan.v,\
	  $(ECO)/stages,$(lli_top_eco_RTL),$(ECO_SRC)/$(RTL_INCLUDE),$(lli_top_CLOCKS),\
	  $(SS_LIBS) $(foreach sram,$(lli_top_SRAMS),$(NLDM)/$(sram).lib) $(BUILD)/lli_shard/lli_shard_SS.lib,$(strip \
	  )$(ECO_EQUIV_RESET),reset_cycles: 3,control_rule: off)

# Picture of the ECO's top
doc/lli_top_eco.png: $(ECO)/final.hash flow/image.tcl | $(ECO)/final.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO)/final.def IMAGE_PNG=$@ IMAGE_RESOLUTION=0.25 \
	  IMAGE_LEFS="$(ECO_MACRO_LEFS)" openroad -no_splash -exit flow/image.tcl

.PHONY: eco-image
eco-image: doc/lli_top_eco.png
