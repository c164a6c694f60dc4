# Extraction, sign-off reports and the level's netlist, parasitics and constraints

set stage_corners {SS FF}
source [file dirname [info script]]/setup.tcl
read_db $build/eco.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

# Parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$level.spef
read_spef $build/$level.spef

# Reports
set report $build/reports/final
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -digits 1 > $report.hold.rpt
report_worst_slack -max -digits 1 > $report.summary.rpt
report_worst_slack -min -digits 1 >> $report.summary.rpt
foreach scene $stage_corners {
  report_checks -corner $scene -path_delay min_max -format end -digits 1 >> $report.summary.rpt
}
report_tns -digits 1 >> $report.summary.rpt
report_design_area >> $report.summary.rpt
report_clock_skew -digits 1 >> $report.summary.rpt
report_wire_length -summary -detailed_route >> $report.summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
drt::check_drc -output_file $report.drc.rpt

# Every port's net carries the port's name, else the netlist joins them by an assign
# that the parasitics do not name.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getName] ne [$bterm getName]} {
    error "final: port [$bterm getName] is on net [$net getName]"
  }
}

# Hand-off
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
