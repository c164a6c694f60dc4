# Implementation from synthesis to the routed database, one session a stage
#
#   make shard-placed         shard to a placed database (build/lli_shard/placed.odb)
#   make shard-cts, shard-groute, shard-route, shard-eco, shard-final   the stages after it
#   make shard-abstract       its LEF and timing views for the top, from the routed shard
#   make top-placed ... top-final   the same stages of the top level
#   make shard-image top-image  pictures of the routed levels in doc/
#   make top-congestion-image   the top's overflowing global-route edges (doc/lli_top_congestion.png)
#   make ci-flow ci-equiv ci-floorplan   the landing checks of the flow
#
# Each stage reruns when the content of its inputs changes: a stage's .hash file holds a
# digest of its scripts, settings and the previous stage's digest, and is only rewritten
# when that digest changes.

THREADS := 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NLDM := $(PLATFORM_DIR)/lib/NLDM
BUILD := build
export PLATFORM_DIR THREADS

# Sources
lli_shard_RTL = rtl/common/lli_h3.v rtl/common/lli_clock_gate.v rtl/common/lli_bank_ram.v \
  rtl/common/lli_bloom_regfile.v $(sort $(wildcard rtl/shard/*.v))
lli_top_RTL = rtl/common/lli_h3.v rtl/common/lli_clock_gate.v rtl/common/lli_sync2.v \
  rtl/common/lli_page_ram.v $(sort $(wildcard rtl/top/*.v))
lli_shard_SRAMS := fakeram_256x64 fakeregfile_128x64
lli_top_SRAMS := fakeram_256x128
lli_shard_CLOCKS := 'core_clk'
lli_top_CLOCKS := 'core_clk', 'reg_clk'
RTL_INCLUDE := rtl
# The top's hold repair reads the fast view too.
SHARD_VIEWS := $(BUILD)/lli_shard/lli_shard.lef $(BUILD)/lli_shard/lli_shard_SS.lib $(BUILD)/lli_shard/lli_shard_FF.lib
lli_top_VIEWS := $(SHARD_VIEWS)
# The top's layout stages repair to the shard's budget view at SS (flow/budget_view.py), so
# that the top keeps to the shard's port budgets by construction; its abstract, constraints
# and the checks read the shard's own views.
lli_top_BUDGET_VIEWS := $(BUILD)/lli_shard/lli_shard_SS.budget.lib
lli_top_STAGE_ENV := FLOW_BUDGET_CORNERS=SS
SS_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(firstword $(sort $(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))))

FLOW_COMMON := flow/setup.tcl flow/trunk_rule.tcl flow/bounds.tcl scripts/checks/coupling_bounds.py tools/tools.mk $(FLOW_HOOKS)
STAGES := floorplan taps pdn scan_swap place scan_stitch placed cts groute route eco final
previous_floorplan := synth
previous_taps := floorplan
previous_pdn := taps
previous_scan_swap := pdn
previous_place := scan_swap
previous_scan_stitch := place
previous_placed := scan_stitch
previous_cts := placed
previous_groute := cts
previous_route := groute
previous_eco := route
previous_final := eco
script_floorplan = flow/$(1)/floorplan.tcl $(wildcard flow/$(1)/west_pins.txt)
script_taps = flow/taps.tcl
script_pdn = flow/$(1)/pdn.tcl
script_scan_swap = flow/scan_swap.tcl
script_place = flow/place.tcl flow/spares.tcl $(wildcard flow/$(1)/port_registers.tcl)
script_scan_stitch = flow/scan_stitch.tcl
script_placed = flow/repair.tcl
script_cts = flow/cts.tcl $(wildcard flow/$(1)/clock_trunk.tcl flow/$(1)/clock_balance.tcl)
script_groute = flow/global_route.tcl
script_route = flow/route.tcl
script_eco = flow/eco.tcl flow/eco_hold.tcl flow/eco_route.tcl $(wildcard flow/$(1)/clock_balance.tcl) \
  scripts/checks/coupling.tcl \
  scripts/checks/worst_paths.tcl
script_final = flow/final.tcl
output_stage = $(if $(filter synth,$(1)),synth.v,$(1).odb)

# Digest of files and words into $@, rewritten only on a change
define hash_inputs
@mkdir -p $(@D)
@{ echo '$(2)'; for file in $(1); do echo "$$file"; cat "$$file"; done; } | sha1sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# One layout stage in its own session
#   $(call run_stage,LEVEL,SCRIPT,STAGE[,ENVIRONMENT])
define run_stage
@mkdir -p $(BUILD)/$(1)/logs
set -o pipefail; FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_BLOCK_VIEWS=$(BUILD)/lli_shard $(4) \
  $(PNR_RUN) $(2) 2>&1 | tee $(BUILD)/$(1)/logs/$(3).log
endef

.PHONY: FORCE

# Synthesis
$(BUILD)/%/synth.hash: FORCE
	$(call hash_inputs,$($*_RTL) $(wildcard $(RTL_INCLUDE)/*.vh) constraints/$*.func.sdc tools/synth.tcl \
	  $(filter $(BUILD)/lli_shard/lli_shard_SS.lib,$($*_VIEWS)),$(THREADS))

$(BUILD)/lli_top/synth.hash: $(SHARD_VIEWS)

$(BUILD)/%/synth.v: $(BUILD)/%/synth.hash
	@mkdir -p $(@D)/logs
	set -o pipefail; SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_INCLUDE=$(RTL_INCLUDE) \
	  SYNTH_FILES="$($*_RTL)" SYNTH_SDC=constraints/$*.func.sdc SYNTH_BLACKBOX="" \
	  SYNTH_MACRO_LIBS="$(foreach sram,$($*_SRAMS),$(NLDM)/$(sram).lib) $(filter %.lib,$($*_VIEWS))" \
	  $(SYNTH_RUN) 2>&1 | tee $(@D)/logs/synth.log

# Layout stages
define stage_rules
$(BUILD)/$(1)/$(2).hash: $(BUILD)/$(1)/$(previous_$(2)).hash $($(1)_VIEWS) $($(1)_BUDGET_VIEWS) FORCE
	$$(call hash_inputs,$(BUILD)/$(1)/$(previous_$(2)).hash $(call script_$(2),$(1)) $(FLOW_COMMON) \
	  flow/$(1)/settings.tcl constraints/$(1).func.sdc constraints/$(1).flow.sdc $($(1)_VIEWS) \
	  $($(1)_BUDGET_VIEWS),$(THREADS) $($(1)_STAGE_ENV))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).hash | $(BUILD)/$(1)/$(call output_stage,$(previous_$(2)))
	$$(call run_stage,$(1),$(firstword $(call script_$(2),$(1))),$(2),$($(1)_STAGE_ENV))
	$(if $(filter eco,$(2)),$$(call run_stage,$(1),flow/eco_hold.tcl,eco_hold,$($(1)_STAGE_ENV)))
	$(if $(filter eco,$(2)),$$(call eco_bounds,$(1)))
endef

# The ECO round's last figures under the coupling bounds, measured on its database by the
# coupling check's own script, one corner a session as the check measures them. A figure
# below zero fails only the check; a session that stops fails the stage.
define eco_bounds
@mkdir -p $(BUILD)/$(1)/eco_bounds; for corner in SS FF; do \
  FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_BLOCK_VIEWS=$(BUILD)/lli_shard FLOW_CORNER=$$corner \
    CHECK_DB=$(BUILD)/$(1)/eco.odb CHECK_WORK=$(BUILD)/$(1)/eco_bounds \
    CHECK_REPORT=$(BUILD)/$(1)/reports/eco.bounds_$$corner.rpt \
    $(PNR_RUN) scripts/checks/coupling.tcl > $(BUILD)/$(1)/logs/eco_bounds_$$corner.log 2>&1; \
  grep -h '^\(switching\|quiet\|crosstalk\): [^ ]' $(BUILD)/$(1)/logs/eco_bounds_$$corner.log | sed 's/^/eco: /'; \
  grep -q '^coupling: \(PASS\|FAIL\) (' $(BUILD)/$(1)/logs/eco_bounds_$$corner.log \
    || { echo "eco: the bound measurement at $$corner stopped"; exit 1; }; \
done
endef
$(foreach level,lli_shard lli_top,$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

# Shard views for the top, one corner a session
# The views' SDC is rewritten only when its text changes, so that a fresh checkout's file
# dates redo nothing.
define driverless_sdc
@grep -v set_driving_cell $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: constraints changed"; fi
endef

$(BUILD)/lli_shard/abstract.sdc: FORCE
	$(call driverless_sdc,constraints/lli_shard.func.sdc)

$(BUILD)/lli_shard/abstract.hash: $(BUILD)/lli_shard/final.hash FORCE
	$(call hash_inputs,$< flow/abstract.tcl $(FLOW_COMMON) constraints/lli_shard.func.sdc,$(THREADS))

$(BUILD)/lli_shard/lli_shard_%.lib: $(BUILD)/lli_shard/abstract.hash $(BUILD)/lli_shard/abstract.sdc \
  | $(BUILD)/lli_shard/final.odb
	$(call run_stage,lli_shard,flow/abstract.tcl,abstract_$*,FLOW_CORNER=$*)

$(BUILD)/lli_shard/lli_shard.lef: $(BUILD)/lli_shard/lli_shard_SS.lib

# Budget view at SS for the top's repair, rewritten only when its text changes
$(BUILD)/lli_shard/lli_shard_SS.budget.lib: $(BUILD)/lli_shard/lli_shard_SS.lib flow/budget_view.py \
  constraints/lli_shard.func.sdc
	python3 flow/budget_view.py $< $(BUILD)/lli_shard/lli_shard_SS.clock_mean constraints/lli_shard.func.sdc $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Pictures
doc/%.png: $(BUILD)/%/final.hash flow/image.tcl | $(BUILD)/%/final.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/$*/final.def IMAGE_PNG=$@ IMAGE_RESOLUTION=0.25 \
	  IMAGE_LEFS="$(foreach sram,$($*_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(filter %.lef,$($*_VIEWS))" \
	  openroad -no_splash -exit flow/image.tcl

# Overflowing global-route edges over the die and the macros, from the router's report
doc/%_congestion.png: $(BUILD)/%/groute.hash flow/congestion_image.py | $(BUILD)/%/groute.odb
	klayout -zz -r flow/congestion_image.py -rd placed=$(BUILD)/$*/groute.def \
	  -rd lefs="$(foreach sram,$($*_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(filter %.lef,$($*_VIEWS))" \
	  -rd congestion=$(BUILD)/$*/reports/groute.congestion.rpt -rd out=$@ -rd width=800

# Level targets
.PHONY: shard-synth top-synth shard-abstract shard-image top-image top-congestion-image
shard-synth: $(BUILD)/lli_shard/synth.v
top-synth: $(BUILD)/lli_top/synth.v
shard-abstract: $(foreach corner,SS TT FF,$(BUILD)/lli_shard/lli_shard_$(corner).lib) $(BUILD)/lli_shard/lli_shard.lef
shard-image: doc/lli_shard.png
top-image: doc/lli_top.png
top-congestion-image: doc/lli_top_congestion.png
define level_targets
.PHONY: $(1)-$(2)
$(1)-$(2): $(BUILD)/$(3)/$(2).odb
endef
$(foreach stage,$(STAGES),$(eval $(call level_targets,shard,$(stage),lli_shard)))
$(foreach stage,$(STAGES),$(eval $(call level_targets,top,$(stage),lli_top)))

# Landing checks
# ci-flow places the shard, the main partition, and fails on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply. It leaves
# build/lli_shard/early.def for the early sign-off run and the netlist for ci-equiv.
.PHONY: ci-flow ci-equiv ci-floorplan
ci-flow: $(BUILD)/lli_shard/scan_stitch.odb
	$(call run_stage,lli_shard,flow/ci_checks.tcl,ci_checks)

ci-equiv: ci-flow
	$(call equivalence_check,lli_shard,$(realpath $(BUILD))/lli_shard/equivalence,$(BUILD)/lli_shard/stitched.v,\
	  $(BUILD)/lli_shard/stages,$(lli_shard_RTL),$(RTL_INCLUDE),$(lli_shard_CLOCKS),\
	  $(SS_LIBS) $(foreach sram,$(lli_shard_SRAMS),$(NLDM)/$(sram).lib))

# The floorplan check is our own script, run in the open tool on the DEF.
# It also holds the top's pin order list to the interface document's port tables.
ci-floorplan: $(BUILD)/lli_shard/placed.odb
	CHECK_LEVEL=lli_shard CHECK_DEF=$(BUILD)/lli_shard/placed.def openroad -no_splash -exit scripts/check_floorplan.tcl
	python3 flow/lli_top/west_pins.py --check --output flow/lli_top/west_pins.txt
include mk/backend.mk
