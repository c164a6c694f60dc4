# Project checks beside sign-off
#
#   make own-checks                 every check below on the final layouts
#   make check-timing               flat timing of the top with the shard in every copy
#   make check-reset                four-state reset of lli_top in simulation
#   make check-scan                 scan shift through every chain of both levels
#   make check-compliance           manufacturability rules of both levels
#   make check-targets              Vt mix, starting utilization, outlines and channels
#   make check-pin-order            the top's west-edge pins against flow/lli_top/west_pins.txt
#   make check-handoff              the hand-off views of build/handoff read as integration reads them
#   make check-trunk-width          drawn width of the top's clock trunk against its rule and the kit
#   make check-trunk-slew           slew and arrival at the shards' clock pins at SS, TT and FF
#   make check-coupling             each level and the flat timing under the coupling bounds of
#                                   flow/bounds.tcl: the chip's M7 wires grounded and switching,
#                                   and the crosstalk bound
#   make check-glitch               glitch screen of the clock and crossing nets (mk/glitch.mk)
#   make check-via-enclosure-cases  the own via enclosure deck (signoff/rules/via_enclosure.drc)
#                                   on drawn cases: every cut that breaks its rule is flagged,
#                                   under that rule, and no other
#   make check-spares               spare cell groups of both levels and their reach, with the
#                                   spares that a metal-only change took (eco/spares_used.txt,
#                                   written by such a change; on a base built from RTL there is none)
#
# CHECK_STAGE=placed runs them on the placed levels before the final files exist: netlists
# and estimated parasitics are written from the placed DEFs, and clocks stay ideal.

ifndef checks_loaded
checks_loaded := 1

CHECKS := $(BUILD)/checks
CHECK_STAGE ?= final
CHECK_OUT := $(CHECKS)/$(CHECK_STAGE)
CHECK_LEVELS := lli_shard lli_top
CHECK_SCRIPTS := scripts/checks
CHECK_TOP_BUILD ?= $(BUILD)/lli_top
check_build_lli_shard = $(BUILD)/lli_shard
check_build_lli_top = $(CHECK_TOP_BUILD)

# Inputs per level
ifeq ($(CHECK_STAGE),placed)
CHECK_CLOCK_MODE := ideal
CHECK_NOTE := placed netlists without a clock tree, parasitics estimated from placement
$(foreach level,$(CHECK_LEVELS),$(eval $(level)_CHECK_DEF ?= $(BUILD)/$(level)/placed.def))
$(foreach level,$(CHECK_LEVELS),$(eval $(level)_CHECK_NETLIST ?= $(CHECKS)/placed/$(level).v))
$(foreach level,$(CHECK_LEVELS),$(foreach corner,SS FF,\
  $(eval $(level)_CHECK_SPEF_$(corner) ?= $(CHECKS)/placed/$(level).spef)))
else
CHECK_CLOCK_MODE := propagated
CHECK_NOTE :=
$(foreach level,$(CHECK_LEVELS),$(eval $(level)_CHECK_DEF ?= $(check_build_$(level))/final.def))
$(foreach level,$(CHECK_LEVELS),$(eval $(level)_CHECK_NETLIST ?= $(check_build_$(level))/final.v))
$(foreach level,$(CHECK_LEVELS),$(foreach corner,SS FF,\
  $(eval $(level)_CHECK_SPEF_$(corner) ?= $(check_build_$(level))/$(level).spef)))
endif
lli_shard_CHECK_START_DEF ?= $(BUILD)/lli_shard/scan_swap.def

lli_shard_CHECK_LEFS = $(foreach sram,$(lli_shard_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
lli_top_CHECK_LEFS = $(foreach sram,$(lli_shard_SRAMS) $(lli_top_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) \
  $(BUILD)/lli_shard/lli_shard.lef
lli_shard_CHECK_CLOCKS := core_clk
lli_top_CHECK_CLOCKS := core_clk reg_clk

# Cell libraries of a corner, with the SRAMs' typical views
check_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(firstword $(sort $(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))))) \
  $(foreach sram,$(lli_shard_SRAMS) $(lli_top_SRAMS),$(NLDM)/$(sram).lib)

# Kit cell models for gate simulation; they exist for RVT alone
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODEL_FILES = $(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(firstword $(wildcard $(CELL_MODELS)/asap7sc7p5t_$(group)_RVT_TT_*.v))) $(CELL_MODELS)/empty.v
ICG_MODEL = $(firstword $(wildcard $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_*.v))

# The simulator's file-list command comes from tools/tools.mk.
define need_simulate
$(if $(value simulate),,$(error 'simulate' is not defined in tools/tools.mk))
endef

.SECONDEXPANSION:
LEVEL_CHECKS := $(foreach check,scan compliance targets,$(foreach level,$(CHECK_LEVELS),check-$(check)-$(level)))
OWN_CHECKS := check-timing check-reset check-scan check-compliance check-targets check-pin-order \
  check-trunk-width check-trunk-slew check-coupling check-glitch check-spares check-view-correlation
.PHONY: own-checks $(OWN_CHECKS) $(LEVEL_CHECKS) check-coupling
own-checks $(OWN_CHECKS) $(LEVEL_CHECKS) check-coupling $(CHECKS)/placed/%.v: THREADS = 4

# Each check runs even when another fails, and the run fails if any did. The sub-make is
# called through a variable of its own, so that a dry run prints the loop and runs nothing.
CHECK_MAKE = $(MAKE)
own-checks:
	@status=0; for target in $(OWN_CHECKS); do \
	  $(CHECK_MAKE) -k --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f mk/checks.mk $$target || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "own-checks: PASS ($(CHECK_STAGE))"; else echo "own-checks: FAIL ($(CHECK_STAGE))"; fi; \
	exit $$status

# Placed levels as netlists with estimated parasitics
$(CHECKS)/placed/%.v $(CHECKS)/placed/%.spef: $(BUILD)/%/placed.def $(CHECK_SCRIPTS)/export_placed.tcl
	@mkdir -p $(@D)
	@echo "export_placed: $*"
	@CHECK_DEF=$< CHECK_NETLIST=$(CHECKS)/placed/$*.v CHECK_SPEF=$(CHECKS)/placed/$*.spef \
	  CHECK_LEFS="$($*_CHECK_LEFS)" CHECK_LIBS="$(call check_libs,SS) $(filter %.lib,$($*_VIEWS))" \
	  $(PNR_RUN) $(CHECK_SCRIPTS)/export_placed.tcl > $(CHECKS)/placed/$*.export.log 2>&1 \
	  || { tail -20 $(CHECKS)/placed/$*.export.log; exit 1; }

# Flat timing, one session for each mode and corner
TIMING_INPUTS = $(lli_shard_CHECK_NETLIST) $(lli_top_CHECK_NETLIST) \
  $(foreach corner,SS FF,$(lli_shard_CHECK_SPEF_$(corner)) $(lli_top_CHECK_SPEF_$(corner)))
# Behind the clock tree the top's delivered SDC of each mode is read, as integration reads it.
TIMING_SDC_DIR := $(if $(filter placed,$(CHECK_STAGE)),constraints,$(CHECK_TOP_BUILD))
TIMING_SRAMS := $(lli_shard_SRAMS) $(lli_top_SRAMS)
# Skew shares of core_clk (Line log index: floorplan, Clock distribution): inside one shard,
# over all four, the top's registers and SRAMs, and between the two levels' centres
SKEW_SHARES_PS := shard 35 shards 40 top 45 centres 20
# The delivered SDC files are named in the recipe, not as prerequisites, so that a check never
# rebuilds a stage (make signoff writes them first).
# Under a bound, CHECK_JUDGE=setup or hold judges that side alone, CHECK_BOUND names the bound
# for a miss that signoff/pending lists, the CHECK_SPEF_EARLY files give the early side and
# CHECK_LATE_FACTOR and CHECK_EARLY_FACTOR count the couplings.
CHECK_JUDGE ?= all
CHECK_MODES ?= func shift
CHECK_CORNERS ?= SS FF
check_bound_env = $(if $(CHECK_BOUND),CHECK_BOUND=$(CHECK_BOUND) \
  CHECK_SHARD_SPEF_BUILT=$(lli_shard_CHECK_SPEF_BUILT) CHECK_TOP_SPEF_BUILT=$(lli_top_CHECK_SPEF_BUILT)) \
  $(if $(CHECK_LATE_FACTOR),CHECK_LATE_FACTOR=$(CHECK_LATE_FACTOR)) \
  $(if $(CHECK_EARLY_FACTOR),CHECK_EARLY_FACTOR=$(CHECK_EARLY_FACTOR))
check-timing: $(TIMING_INPUTS) $(CHECK_SCRIPTS)/flat_timing.tcl $(CHECK_SCRIPTS)/worst_paths.tcl
	@mkdir -p $(CHECK_OUT)/timing
	@for mode in $(CHECK_MODES); do [ -s $(TIMING_SDC_DIR)/lli_top.$$mode.sdc ] \
	  || { echo "flat_timing: FAIL: no $(TIMING_SDC_DIR)/lli_top.$$mode.sdc"; exit 1; }; done
	@status=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  libs="$(call check_libs,SS)"; shard_spef=$(lli_shard_CHECK_SPEF_SS); top_spef=$(lli_top_CHECK_SPEF_SS); \
	  shard_early=$(lli_shard_CHECK_SPEF_EARLY_SS); top_early=$(lli_top_CHECK_SPEF_EARLY_SS); \
	  if [ $$corner = FF ]; then \
	    libs="$(call check_libs,FF)"; shard_spef=$(lli_shard_CHECK_SPEF_FF); top_spef=$(lli_top_CHECK_SPEF_FF); \
	    shard_early=$(lli_shard_CHECK_SPEF_EARLY_FF); top_early=$(lli_top_CHECK_SPEF_EARLY_FF); \
	  fi; \
	  early=""; [ -n "$$top_early" ] && early="CHECK_SHARD_SPEF_EARLY=$$shard_early CHECK_TOP_SPEF_EARLY=$$top_early"; \
	  env $$early $(check_bound_env) \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_LIBS="$$libs" CHECK_SDC=$(TIMING_SDC_DIR)/lli_top.$$mode.sdc \
	    CHECK_SRAMS="$(TIMING_SRAMS)" \
	    CHECK_SHARD_NETLIST=$(lli_shard_CHECK_NETLIST) CHECK_TOP_NETLIST=$(lli_top_CHECK_NETLIST) \
	    CHECK_SHARD_SPEF=$$shard_spef CHECK_TOP_SPEF=$$top_spef CHECK_CLOCKS=$(CHECK_CLOCK_MODE) \
	    CHECK_NOTE="$(CHECK_NOTE)" CHECK_JUDGE=$(CHECK_JUDGE) CHECK_SKEW_LIMIT_PS=100 CHECK_SHARE_LIMITS_PS='$(SKEW_SHARES_PS)' CHECK_REPORT=$(CHECK_OUT)/timing/$${mode}_$$corner.rpt \
	    $(PNR_RUN) $(CHECK_SCRIPTS)/flat_timing.tcl > $(CHECK_OUT)/timing/$${mode}_$$corner.log 2>&1; \
	  result=$$?; grep -h '^flat_timing' $(CHECK_OUT)/timing/$${mode}_$$corner.log; \
	  if [ $$result != 0 ]; then \
	    status=1; grep -q 'flat_timing: FAIL (' $(CHECK_OUT)/timing/$${mode}_$$corner.log \
	      || { echo "flat_timing: FAIL ($$mode $$corner): the session stopped"; tail -5 $(CHECK_OUT)/timing/$${mode}_$$corner.log; }; \
	  fi; \
	done; done; exit $$status

# Reset from an unknown state
RESET_DESIGN ?= designs/lli_top.json
check-reset: $(CHECK_SCRIPTS)/reset_x_tb.sv $(CHECK_SCRIPTS)/rtl_files.tcl $(RESET_DESIGN)
	$(need_simulate)
	@mkdir -p $(CHECK_OUT)/reset
	@tclsh $(CHECK_SCRIPTS)/rtl_files.tcl $(RESET_DESIGN) | sed 's/^-I/+incdir+/' > $(CHECK_OUT)/reset/files.f
	@ls models/*.v $(ICG_MODEL) $(CHECK_SCRIPTS)/reset_x_tb.sv >> $(CHECK_OUT)/reset/files.f
	@set -o pipefail; $(call simulate,$(CHECK_OUT)/reset/files.f,reset_x_tb) 2>&1 | tee $(CHECK_OUT)/reset/reset.log
	@grep -q '^reset_x: PASS' $(CHECK_OUT)/reset/reset.log

# Scan shift
# The chains are traced in the netlist first, and the simulation then expects each chain's
# length and inversion. A fault the trace finds still lets the simulation run.
scan_netlists_lli_shard = $(lli_shard_CHECK_NETLIST)
scan_netlists_lli_top = $(lli_shard_CHECK_NETLIST) $(lli_top_CHECK_NETLIST)
scan_define_lli_top = +define+LEVEL_TOP

check-scan: check-scan-lli_shard check-scan-lli_top

$(filter check-scan-%,$(LEVEL_CHECKS)): check-scan-%: $(CHECK_SCRIPTS)/scan_trace.tcl $(CHECK_SCRIPTS)/sim_netlist.tcl $(CHECK_SCRIPTS)/scan_shift_tb.sv \
  $$(scan_netlists_$$*)
	$(need_simulate)
	@mkdir -p $(CHECK_OUT)/scan/$*
	@status=0; \
	CHECK_LEVEL=$* CHECK_LEFS="$(filter-out %/lli_shard.lef,$(lli_top_CHECK_LEFS))" \
	  CHECK_NETLISTS="$(scan_netlists_$*)" CHECK_CHAINS=$(CHECK_OUT)/scan/$*/chains.vh \
	  $(PNR_RUN) $(CHECK_SCRIPTS)/scan_trace.tcl > $(CHECK_OUT)/scan/$*/trace.log 2>&1 || status=1; \
	grep -h '^scan_trace' $(CHECK_OUT)/scan/$*/trace.log; \
	[ -s $(CHECK_OUT)/scan/$*/chains.vh ] || { echo "scan_trace: FAIL ($*): no chain table"; exit 1; }; \
	{ echo "+incdir+$(CHECK_OUT)/scan/$*"; echo "$(scan_define_$*)"; ls $(CELL_MODEL_FILES) models/*.v; } \
	  > $(CHECK_OUT)/scan/$*/files.f; \
	for netlist in $(scan_netlists_$*); do \
	  copy=$(CHECK_OUT)/scan/$*/$$(echo $$netlist | tr / _ | sed 's/\.v$$//').sim.v; \
	  tclsh $(CHECK_SCRIPTS)/sim_netlist.tcl $$netlist $$copy || exit 1; \
	  echo $$copy >> $(CHECK_OUT)/scan/$*/files.f; \
	done; \
	echo $(CHECK_SCRIPTS)/scan_shift_tb.sv >> $(CHECK_OUT)/scan/$*/files.f; \
	$(call simulate,$(CHECK_OUT)/scan/$*/files.f,scan_shift_tb) > $(CHECK_OUT)/scan/$*/shift.log 2>&1 || status=1; \
	grep -h 'scan_shift\|ERROR\|rror:' $(CHECK_OUT)/scan/$*/shift.log; \
	grep -q '^scan_shift: chain' $(CHECK_OUT)/scan/$*/shift.log || status=1; \
	if [ $$status = 0 ]; then echo "scan_shift: PASS ($*)"; else echo "scan_shift: FAIL ($*)"; fi; exit $$status

# Manufacturability rules
compliance_trunk_lli_shard := M5 M6
compliance_trunk_lli_top := M6 M7
compliance_reserved_lli_top := M7
compliance_tracks_lli_top := 0.016 0.256
lli_top_CHECK_ABSTRACT ?= $(CHECK_TOP_BUILD)/lli_top.lef

check-compliance: check-compliance-lli_shard check-compliance-lli_top

# The abstract is named in the recipe, not as a prerequisite: its rule reads the stage
# digests, which hold the thread count, and the checks' own count would rebuild every stage.
$(filter check-compliance-%,$(LEVEL_CHECKS)): check-compliance-%: $(CHECK_SCRIPTS)/compliance.tcl $$($$*_CHECK_DEF)
	@mkdir -p $(CHECK_OUT)/compliance
	@$(if $($*_CHECK_ABSTRACT),[ -s $($*_CHECK_ABSTRACT) ] || { echo "compliance: FAIL ($*): no $($*_CHECK_ABSTRACT)"; exit 1; })
	@set -o pipefail; CHECK_LEVEL=$* CHECK_DEF=$($*_CHECK_DEF) CHECK_LEFS="$($*_CHECK_LEFS)" \
	  CHECK_CLOCKS="$($*_CHECK_CLOCKS)" CHECK_TRUNK_LAYERS="$(compliance_trunk_$*)" \
	  CHECK_RESERVED_LAYER="$(compliance_reserved_$*)" CHECK_RESERVED_TRACKS="$(compliance_tracks_$*)" \
	  CHECK_ABSTRACT=$($*_CHECK_ABSTRACT) CHECK_REPORT=$(CHECK_OUT)/compliance/$*.rpt \
	  $(PNR_RUN) $(CHECK_SCRIPTS)/compliance.tcl > $(CHECK_OUT)/compliance/$*.log 2>&1; \
	result=$$?; grep -h '^compliance' $(CHECK_OUT)/compliance/$*.log; \
	grep -q '^compliance: PASS' $(CHECK_OUT)/compliance/$*.log && [ $$result = 0 ]

# West-edge pin order of the top
# The list must agree with the port tables of the interface document, and the pins of the
# layout must follow it from north to south.
PIN_LIST := flow/lli_top/west_pins.txt
PIN_LIST_SCRIPT := flow/lli_top/west_pins.py
check-pin-order: $(CHECK_SCRIPTS)/pin_order.py $(PIN_LIST_SCRIPT) $(PIN_LIST) doc/interface.rst $(lli_top_CHECK_DEF)
	@mkdir -p $(CHECK_OUT)/pin_order
	@status=0; \
	$(PYTHON_EXE) $(PIN_LIST_SCRIPT) --check --output $(PIN_LIST) || status=1; \
	$(PYTHON_EXE) $(CHECK_SCRIPTS)/pin_order.py $(PIN_LIST) $(lli_top_CHECK_DEF) \
	  --report $(CHECK_OUT)/pin_order/lli_top.rpt > $(CHECK_OUT)/pin_order/lli_top.log 2>&1 || status=1; \
	cat $(CHECK_OUT)/pin_order/lli_top.log; \
	grep -q '^pin_order: PASS' $(CHECK_OUT)/pin_order/lli_top.log || status=1; \
	exit $$status

# Hand-off views as integration reads them
# The top's netlist with the shard's timing view, parasitics and each mode's SDC, one mode
# and corner a session, and both levels' GDS and LEF in the layout viewer's reader.
# The top's outline and pins must stay exactly those of the listing written from release 1.2's
# delivered LEF.
HANDOFF_VIEWS ?= $(BUILD)/handoff
PYTHON_EXE ?= python3
TOP_PINS := doc/generated/lli_top_pins.txt
check-handoff: check-handoff-liberty $(CHECK_SCRIPTS)/handoff_timing.tcl $(CHECK_SCRIPTS)/handoff_layout.py \
  $(CHECK_SCRIPTS)/pin_order.py $(PIN_LIST) scripts/top_pins.py $(TOP_PINS)
	@mkdir -p $(CHECK_OUT)/handoff
	@status=0; for mode in func shift; do for corner in SS FF; do \
	  libs="$(call check_libs,SS)"; if [ $$corner = FF ]; then libs="$(call check_libs,FF)"; fi; \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_VIEWS=$(HANDOFF_VIEWS) CHECK_LIBS="$$libs" \
	    CHECK_REPORT=$(CHECK_OUT)/handoff/timing_$${mode}_$$corner.rpt \
	    $(PNR_RUN) $(CHECK_SCRIPTS)/handoff_timing.tcl > $(CHECK_OUT)/handoff/timing_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -h '^handoff_timing' $(CHECK_OUT)/handoff/timing_$${mode}_$$corner.log; \
	  grep -q '^handoff_timing: PASS' $(CHECK_OUT)/handoff/timing_$${mode}_$$corner.log || status=1; \
	  echo "handoff_timing: $$(grep -c -i 'warning' $(CHECK_OUT)/handoff/timing_$${mode}_$$corner.log) warnings in the session log"; \
	done; done; \
	$(PYTHON_EXE) $(CHECK_SCRIPTS)/handoff_layout.py $(HANDOFF_VIEWS) $(CHECK_OUT)/handoff/layout.rpt || status=1; \
	$(PYTHON_EXE) $(CHECK_SCRIPTS)/pin_order.py $(PIN_LIST) $(HANDOFF_VIEWS)/lli_top/lli_top.lef \
	  --report $(CHECK_OUT)/handoff/pin_order.rpt || status=1; \
	$(PYTHON_EXE) scripts/top_pins.py --check --listing $(TOP_PINS) $(HANDOFF_VIEWS)/lli_top/lli_top.lef || status=1; \
	exit $$status

# Coupling bounds (flow/bounds.tcl) on each level alone at SS and FF, then on the flat
# timing: the chip's wires grounded (in COUPLING/flat, both modes judged in full), setup at SS
# with their coupling counted twice (COUPLING/switching), hold at FF with it counted as zero
# (COUPLING/quiet), and the crosstalk bound, setup at SS and hold at FF (COUPLING/crosstalk).
# In shift mode the flat crosstalk bound counts every coupling, without switching windows.
COUPLING := $(CHECK_OUT)/coupling
coupling_spefs = $(foreach level,$(CHECK_LEVELS),$(foreach corner,$(2),\
  $(level)_CHECK_SPEF_$(corner)=$(COUPLING)/$(level)_$(corner).$(1).spef))
coupling_early_spefs = $(foreach level,$(CHECK_LEVELS),$(foreach corner,$(2),\
  $(level)_CHECK_SPEF_EARLY_$(corner)=$(COUPLING)/$(level)_$(corner).$(1).spef))
COUPLING_FLAT = $(CHECK_MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-timing \
  $(foreach level,$(CHECK_LEVELS),$(level)_CHECK_SPEF_BUILT=$(COUPLING)/$(level)_SS.built.spef)
check-coupling: $(CHECK_SCRIPTS)/coupling.tcl $(CHECK_SCRIPTS)/coupling_bounds.py $(CHECK_SCRIPTS)/worst_paths.tcl \
  flow/bounds.tcl $(foreach level,$(CHECK_LEVELS),$($(level)_CHECK_DEF))
	@mkdir -p $(COUPLING)
	@status=0; for level in $(CHECK_LEVELS); do for corner in SS FF; do \
	  build=$(BUILD)/lli_shard; [ $$level = lli_top ] && build=$(CHECK_TOP_BUILD); \
	  FLOW_LEVEL=$$level FLOW_BUILD=$$build FLOW_BLOCK_VIEWS=$(BUILD)/lli_shard FLOW_CORNER=$$corner \
	    CHECK_WORK=$(COUPLING) CHECK_REPORT=$(COUPLING)/$${level}_$$corner.rpt CHECK_PYTHON=$(PYTHON_EXE) \
	    $(PNR_RUN) $(CHECK_SCRIPTS)/coupling.tcl > $(COUPLING)/$${level}_$$corner.log 2>&1 || status=1; \
	  grep -h '^\(coupling\|switching\|quiet\|crosstalk\|bounds\): [^ ]' $(COUPLING)/$${level}_$$corner.log; \
	  grep -q '^coupling: \(PASS\|FAIL\) (' $(COUPLING)/$${level}_$$corner.log \
	    || { echo "coupling: FAIL ($$level $$corner): the session stopped"; tail -5 $(COUPLING)/$${level}_$$corner.log; }; \
	  grep -q '^coupling: PASS' $(COUPLING)/$${level}_$$corner.log || status=1; \
	done; done; \
	$(COUPLING_FLAT) CHECK_OUT=$(COUPLING)/flat $(call coupling_spefs,grounded,SS FF) || status=1; \
	$(COUPLING_FLAT) CHECK_OUT=$(COUPLING)/switching CHECK_CORNERS=SS CHECK_JUDGE=setup CHECK_BOUND=m7_switching \
	  $(call coupling_spefs,m7_late,SS) || status=1; \
	$(COUPLING_FLAT) CHECK_OUT=$(COUPLING)/quiet CHECK_CORNERS=FF CHECK_JUDGE=hold CHECK_BOUND=m7_quiet \
	  $(call coupling_spefs,m7_early,FF) || status=1; \
	for corner in SS FF; do judge=setup; [ $$corner = FF ] && judge=hold; \
	  $(COUPLING_FLAT) CHECK_OUT=$(COUPLING)/crosstalk CHECK_MODES=func CHECK_CORNERS=$$corner CHECK_JUDGE=$$judge \
	    CHECK_BOUND=crosstalk $(call coupling_spefs,crosstalk_late,SS FF) \
	    $(call coupling_early_spefs,crosstalk_early,SS FF) || status=1; \
	  $(COUPLING_FLAT) CHECK_OUT=$(COUPLING)/crosstalk CHECK_MODES=shift CHECK_CORNERS=$$corner CHECK_JUDGE=$$judge \
	    CHECK_BOUND=crosstalk CHECK_LATE_FACTOR=2 CHECK_EARLY_FACTOR=0 $(call coupling_spefs,grounded,SS FF) \
	    || status=1; \
	done; \
	exit $$status

# Output loads for the integration notes
# The largest load per output group at which its budget holds, from the routed top.
.PHONY: output-loads
output-loads: THREADS = 4
output-loads: scripts/output_loads.tcl $(lli_top_CHECK_NETLIST) $(lli_top_CHECK_SPEF_SS)
	@mkdir -p $(CHECK_OUT)
	@set -o pipefail; LOADS_LIBS="$(call check_libs,SS)" LOADS_SHARD_LIB=$(BUILD)/lli_shard/lli_shard_SS.lib \
	  LOADS_NETLIST=$(lli_top_CHECK_NETLIST) LOADS_SPEF=$(lli_top_CHECK_SPEF_SS) LOADS_SDC=constraints/lli_top.func.sdc \
	  LOADS_TABLE=doc/generated/output_loads.rst $(PNR_RUN) scripts/output_loads.tcl > $(CHECK_OUT)/output_loads.log 2>&1 \
	  || { tail -5 $(CHECK_OUT)/output_loads.log; exit 1; }
	@grep -h '^output_loads' $(CHECK_OUT)/output_loads.log

# The top's Liberty view of each corner around one instance in a chip netlist. Any warning
# of that session fails it.
.PHONY: check-handoff-liberty
check-handoff-liberty: $(CHECK_SCRIPTS)/handoff_liberty.tcl
	@mkdir -p $(CHECK_OUT)/handoff
	@status=0; for corner in $(CORNERS); do \
	  CHECK_CORNER=$$corner CHECK_VIEWS=$(HANDOFF_VIEWS) CHECK_WORK=$(CHECK_OUT)/handoff \
	    CHECK_TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    CHECK_REPORT=$(CHECK_OUT)/handoff/liberty_$$corner.rpt \
	    $(PNR_RUN) $(CHECK_SCRIPTS)/handoff_liberty.tcl > $(CHECK_OUT)/handoff/liberty_$$corner.log 2>&1 || status=1; \
	  grep -h '^handoff_liberty' $(CHECK_OUT)/handoff/liberty_$$corner.log; \
	  grep -q '^handoff_liberty: PASS' $(CHECK_OUT)/handoff/liberty_$$corner.log || status=1; \
	  warnings=$$(grep -c -i 'warning' $(CHECK_OUT)/handoff/liberty_$$corner.log); \
	  if [ $$warnings != 0 ]; then echo "handoff_liberty: FAIL ($$corner): $$warnings warnings"; status=1; fi; \
	done; exit $$status

# Clock trunk of the top
# The width check reads the routed DEF and the kit's own technology LEF, not the flow's copy.
TRUNK_NETS := clock_shard_0_out clock_shard_1_out clock_shard_2_out clock_shard_3_out
TRUNK_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
TRUNK_CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(lli_top_CHECK_LEFS)
.PHONY: check-trunk-width check-trunk-slew
check-trunk-width: $(CHECK_SCRIPTS)/trunk_width.py $(lli_top_CHECK_DEF)
	@mkdir -p $(CHECK_OUT)/trunk
	@$(PYTHON_EXE) $(CHECK_SCRIPTS)/trunk_width.py --def $(lli_top_CHECK_DEF) --tech $(TRUNK_TECH_LEF) \
	  $(foreach lef,$(TRUNK_CELL_LEFS),--lef $(lef)) --rule clock_trunk --layers M6 M7 --nets $(TRUNK_NETS) \
	  --report $(CHECK_OUT)/trunk/width.rpt

lli_top_CHECK_SPEF_TT ?= $(lli_top_CHECK_SPEF_SS)
TRUNK_SHARD_VIEW ?= $(BUILD)/lli_shard/lli_shard
check-trunk-slew: $(CHECK_SCRIPTS)/trunk_slew.tcl $(lli_top_CHECK_NETLIST) $(lli_top_CHECK_SPEF_TT) constraints/lli_top.func.sdc
	@mkdir -p $(CHECK_OUT)/trunk
	@status=0; for corner in SS TT FF; do \
	  case $$corner in SS) libs="$(call check_libs,SS)" ;; TT) libs="$(call check_libs,TT)" ;; FF) libs="$(call check_libs,FF)" ;; esac; \
	  CHECK_CORNER=$$corner CHECK_LIBS="$$libs" CHECK_SHARD_LIB=$(TRUNK_SHARD_VIEW)_$$corner.lib \
	    CHECK_NETLIST=$(lli_top_CHECK_NETLIST) CHECK_SPEF=$(lli_top_CHECK_SPEF_TT) CHECK_SDC=constraints/lli_top.func.sdc \
	    CHECK_SLEW_LIMIT_PS=60 CHECK_SLEW_CORNER=TT CHECK_REPORT=$(CHECK_OUT)/trunk/slew_$$corner.rpt \
	    $(PNR_RUN) $(CHECK_SCRIPTS)/trunk_slew.tcl > $(CHECK_OUT)/trunk/slew_$$corner.log 2>&1; \
	  result=$$?; grep -h '^trunk_slew' $(CHECK_OUT)/trunk/slew_$$corner.log; \
	  grep -q '^trunk_slew: PASS' $(CHECK_OUT)/trunk/slew_$$corner.log && [ $$result = 0 ] \
	    || { status=1; grep -q '^trunk_slew: FAIL (' $(CHECK_OUT)/trunk/slew_$$corner.log \
	      || { echo "trunk_slew: FAIL ($$corner): the session stopped"; tail -5 $(CHECK_OUT)/trunk/slew_$$corner.log; }; }; \
	done; exit $$status

# Spare cells
# Every group complete, and every logic cell within the level's spare_reach of one. Each
# level runs and prints its line even when the other fails. The DEFs are named in the
# recipe, so that a missing one fails in the check and not in make.
SPARE_CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Spares taken by a metal-only change
# The committed list is passed only once it exists. A list named on the command line or in
# the environment is always passed, so that a wrong path fails instead of reading as no list.
SPARES_USED ?= eco/spares_used.txt
spares_used_option = $(if $(or $(filter-out file,$(origin SPARES_USED)),$(wildcard $(SPARES_USED))),--used $(SPARES_USED))

.PHONY: check-spares
check-spares: $(CHECK_SCRIPTS)/spares.py $(foreach level,$(CHECK_LEVELS),flow/$(level)/settings.tcl)
	@mkdir -p $(CHECK_OUT)/spares
	@status=0; $(foreach level,$(CHECK_LEVELS),\
	  $(PYTHON_EXE) $(CHECK_SCRIPTS)/spares.py --level $(level) --def $($(level)_CHECK_DEF) $(spares_used_option) \
	    --placed $(check_build_$(level))/reports/spares.rpt \
	    --settings flow/$(level)/settings.tcl $(foreach lef,$(SPARE_CELL_LEFS),--lef $(lef)) \
	    $(foreach lib,$(call check_libs,TT),--liberty $(lib)) --report $(CHECK_OUT)/spares/$(level).rpt || status=1;) \
	exit $$status

# Targets
targets_lli_shard := vt square
targets_lli_top := vt aspect channels

check-targets: check-targets-lli_shard check-targets-lli_top

# The shard's starting utilization is read from the scan swap stage, in a session of its own.
$(filter check-targets-%,$(LEVEL_CHECKS)): check-targets-%: $(CHECK_SCRIPTS)/targets.tcl $$($$*_CHECK_DEF) $$($$*_CHECK_START_DEF)
	@mkdir -p $(CHECK_OUT)/targets
	@status=0; \
	for part in main $(if $(filter lli_shard,$*),start); do \
	  def=$($*_CHECK_DEF); targets="$(targets_$*)"; \
	  if [ $$part = start ]; then def=$($*_CHECK_START_DEF); targets=utilization; fi; \
	  CHECK_LEVEL=$* CHECK_DEF=$$def CHECK_LEFS="$($*_CHECK_LEFS)" CHECK_TARGETS="$$targets" \
	    CHECK_SLVT_LIMIT=35 CHECK_UTILIZATION=52 CHECK_CHANNEL_LIMIT=12 CHECK_BLOCK=lli_shard \
	    CHECK_REPORT=$(CHECK_OUT)/targets/$*_$$part.rpt \
	    $(PNR_RUN) $(CHECK_SCRIPTS)/targets.tcl > $(CHECK_OUT)/targets/$*_$$part.log 2>&1; \
	  result=$$?; grep -h '^targets' $(CHECK_OUT)/targets/$*_$$part.log; \
	  grep -q '^targets: PASS' $(CHECK_OUT)/targets/$*_$$part.log && [ $$result = 0 ] || status=1; \
	done; exit $$status


# Power of a layout stage on the workload activity of each level's last sign-off run, by
# group and unit. Not a check: it judges a change at the clock tree stage before a full
# route. The top takes the shard's estimate for each shard.
POWER_STAGE ?= cts
POWER_ACTIVITY ?= $(BUILD)/signoff
POWER_OUT = $(CHECK_OUT)/power_$(POWER_STAGE)
power_libs = $(call check_libs,TT)
.PHONY: power-estimate
power-estimate: scripts/power_estimate.tcl scripts/power_breakdown.py
	@mkdir -p $(POWER_OUT)
	@set -e; for level in lli_shard lli_top; do \
	  lefs="$(lli_shard_CHECK_LEFS)"; libs="$(power_libs)"; \
	  if [ $$level = lli_top ]; then lefs="$(lli_top_CHECK_LEFS)"; libs="$$libs $(BUILD)/lli_shard/lli_shard_TT.lib"; fi; \
	  POWER_DEF=$(BUILD)/$$level/$(POWER_STAGE).def POWER_LEFS="$$lefs" POWER_LIBS="$$libs" \
	    POWER_SDC=constraints/$$level.func.sdc POWER_ACTIVITY=$(POWER_ACTIVITY)/$$level/activity/activity.tcl \
	    POWER_TABLE=$(POWER_OUT)/$$level.tsv openroad -no_splash -threads $(THREADS) -exit scripts/power_estimate.tcl \
	    > $(POWER_OUT)/$$level.log 2>&1 || { tail -5 $(POWER_OUT)/$$level.log; exit 1; }; \
	  block=""; \
	  if [ $$level = lli_top ]; then block="--block lli_shard=$$shard"; fi; \
	  python3 scripts/power_breakdown.py $(POWER_OUT)/$$level.tsv $(BUILD)/$$level/$(POWER_STAGE).def \
	    --limits signoff/$$level.limits.toml $$block > $(POWER_OUT)/$$level.rpt; \
	  shard=$$(awk 'NR == 1 { print $$4 }' $(POWER_OUT)/lli_shard.rpt); \
	  echo "power-estimate: $$level at $(POWER_STAGE): $$(head -1 $(POWER_OUT)/$$level.rpt)"; \
	done

# Own via enclosure deck on drawn cases
VIA_CASES = $(abspath $(CHECKS)/via_enclosure)
.PHONY: check-via-enclosure-cases
check-via-enclosure-cases: signoff/rules/via_enclosure.drc tests/faults/via_enclosure.py
	@mkdir -p $(VIA_CASES)
	klayout -b -r tests/faults/via_enclosure.py -rd mode=write -rd output=$(VIA_CASES)/cases.gds
	klayout -b -r signoff/rules/via_enclosure.drc -rd input=$(VIA_CASES)/cases.gds -rd top_cell=cases \
	  -rd report=$(VIA_CASES)/cases.lyrdb
	klayout -b -r tests/faults/via_enclosure.py -rd mode=check -rd report=$(VIA_CASES)/cases.lyrdb

endif
