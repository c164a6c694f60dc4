# Synthesis of one level with gatesyn, at the slow corner
#   gatesyn tools/synth.tcl
# Settings come from the environment (tools/tools.mk sets them from mk/flow.mk).

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

set_thread_count $::env(THREADS)

# Cell libraries at SS, LVT first; the first file sets the time unit
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}

# Macros last, since their views are in ns and pF
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# Cells kept out of the netlist
# DFFHQx4 has no scan twin, and the scan flops go in by the flow's own swap.
set_dont_use {DFFHQx4_* SDF* DFFASRHQN* DFFL* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# Registers as written, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOX) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top -include $::env(SYNTH_INCLUDE) {*}$blackboxes {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

# Results
report_results > $out/synth.rpt
report_cell_usage > $out/synth.cells.rpt
report_design_area >> $out/synth.rpt
write_netlist $out/synth.v
