# Global route, repair on its parasitics, and fillers ahead of the detailed route

set stage_corners {SS FF}
source [file dirname [info script]]/setup.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route
keep_trunk_layers
keep_block_output_layers
foreach {layers share} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
global_route -congestion_report_file $build/reports/groute.congestion.rpt -allow_congestion

# Congestion of the last route only
# A route that overflows nowhere stores no markers and writes those of the route before it
# into its report, so the markers and the report go before each later route.
proc clear_congestion {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} { odb::dbMarkerCategory_destroy $category }
  file delete -force $::build/reports/groute.congestion.rpt
}

# Repair on the routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_setup
repair_timing -hold -hold_margin $hold_margin
pad_listed_cells
detailed_placement
clear_congestion
global_route -end_incremental -congestion_report_file $build/reports/groute.congestion.rpt -allow_congestion

# A level may end with a whole route: the incremental session routes again only the nets
# that the repairs touched, in a few passes, and leaves what overflow they cannot move.
if {[info exists final_route_iterations]} {
  clear_congestion
  global_route -congestion_iterations $final_route_iterations \
    -congestion_report_file $build/reports/groute.congestion.rpt -allow_congestion
}

# Reports
estimate_parasitics -global_routing
set report $build/reports/groute
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $report.hold.rpt
report_worst_slack -max -digits 1 > $report.summary.rpt
report_tns -digits 1 >> $report.summary.rpt
report_worst_slack -min -digits 1 >> $report.summary.rpt
report_design_area >> $report.summary.rpt
report_clock_skew -digits 1 >> $report.summary.rpt
report_wire_length -summary -global_route >> $report.summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt

# Fillers
# Every row is filled before the detailed route, so that the router sees them.
filler_placement $filler_cells
global_connect
check_placement -verbose

write_checkpoint_files groute
