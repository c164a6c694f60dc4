# Electrical and setup repair, then detailed placement

source [file dirname [info script]]/setup.tcl
read_db $build/scan_stitch.odb
read_flow_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repair
# Every input port gets a buffer of its own, so that no port meets logic directly.
estimate_parasitics -placement
buffer_ports -inputs
repair_design
repair_setup

# Legal placement
pad_listed_cells
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
set report $build/reports/placed
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report.hold.rpt
report_worst_slack -max -digits 1 > $report.summary.rpt
report_tns -digits 1 >> $report.summary.rpt
report_worst_slack -min -digits 1 >> $report.summary.rpt
report_design_area >> $report.summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt

write_checkpoint_files placed
