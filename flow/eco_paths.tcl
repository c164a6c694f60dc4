# Setup and hold of the paths that the metal-only change made, one corner a session

source [file dirname [info script]]/setup.tcl
read_db $build/final.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
read_spef $build/$level.spef

# Endpoints that the plan names
set endpoints {}
set plan [open $build/plan.tcl]
foreach line [split [read $plan] "\n"] {
  if {[regexp {^# endpoint \{([^\}]+)\} D$} $line -> inst]} {
    lappend endpoints [get_pins [string map {[ \\[ ] \\]} $inst]/D]
  }
}
close $plan
if {![llength $endpoints]} { error "eco_paths: no endpoint in the plan" }

set report $build/reports/eco_paths_$corner.rpt
report_checks -path_delay max -to $endpoints -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -to $endpoints -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 >> $report
foreach endpoint $endpoints {
  set name [get_full_name $endpoint]
  set setup [get_property $endpoint slack_max]
  set hold [get_property $endpoint slack_min]
  puts "eco_paths: $corner $name setup [format %.1f $setup] ps hold [format %.1f $hold] ps"
}
