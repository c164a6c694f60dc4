# Command lines of the synthesis, layout, equivalence and simulation tools

# Synthesis (tools/synth.tcl reads its settings from SYNTH_* in the environment)
SYNTH_RUN = gatesyn tools/synth.tcl
SYNTH_REF = gatesyn ref

# Layout: each flow script runs in a session of its own, with the tool's own settings behind
# the procs of tools/layout_hooks.tcl
PNR_RUN = laypnr -threads $(THREADS) -no_splash -exit
FLOW_HOOKS := tools/layout_hooks.tcl
export FLOW_HOOKS

# Simulation
SIM_RUN = poppy sim

# Versions, for the run records
TOOL_VERSIONS = gatesyn --version; laypnr -version; eqcheck --version; poppy --version

# Equivalence of a level's stitched netlist with its RTL, scan shift held off
#   $(call equivalence_check,LEVEL,WORK,NETLIST,STAGES,RTL,INCLUDE,CLOCKS,LIBERTY[,JOB LINE[,JOB LINE[,JOB LINE]]])
# The checker refuses inputs in its working folder and paths through links, so the inputs
# are copied one folder down and the folder is named by its real path.
define equivalence_check
rm -rf $(2) && mkdir -p $(2)/in
cp $(3) $(2)/in/net.v
cp -r $(4) $(2)/in/stages
for lib in $(8); do case $$lib in *.gz) gunzip -c $$lib > $(2)/in/$$(basename $$lib .gz) ;; *) cp $$lib $(2)/in/ ;; esac; done
$(SYNTH_REF) --top $(1) $(foreach lib,$(8),--lib $(2)/in/$(notdir $(lib:.gz=))) -I $(6) \
  --remove-port scan_out -o $(2)/in/ref.v --findings $(2)/in/ref.findings $(5)
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$$(cd $(2) && ls in/*.lib | sed "s/.*/'&'/" | paste -sd, -)]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(7)]"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; \
  echo "budget_wall_s: 1200"; \
  $(if $(9),echo "$(9)";) $(if $(10),echo "$(10)";) $(if $(11),echo "$(11)";) } > $(2)/job.yaml
cd $(2) && eqcheck --config job.yaml
endef

# Simulation of a file list from its top module, gate models without their timing
#   $(call simulate,FILE_LIST,TOP)
simulate = $(SIM_RUN) -nospecify -f $(1) --top $(2)

# Commands the landing checks need on PATH
.PHONY: print-tools
print-tools:
	@echo gatesyn laypnr eqcheck poppy
