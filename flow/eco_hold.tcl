# ECO on the routed design, hold: hold buffers at SS and FF on extracted parasitics, then the
# touched nets routed again

set stage_corners {SS FF}
source [file dirname [info script]]/setup.tcl
read_db $build/eco_setup.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers share} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
keep_trunk_layers
keep_block_output_layers

set block [ord::get_db_block]
source $flow_dir/eco_route.tcl

remove_fillers
global_route -start_incremental
extract_for_repair $platform/rcx_patterns.rules
repair_timing -hold -hold_margin $hold_margin
route_changes 1

# Where the patch does not route clean around the old wires, every signal net is routed
# again on the repaired placement, which costs about as much as the first route.
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  puts "eco: $violations violations left around the old wires, so every signal net is routed again"
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    # The top's clock ways are drawn by the clock tree stage, and the router would lay them
    # again at their straight length.
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -congestion_report_file $build/reports/eco.congestion.rpt -allow_congestion
  detailed_route -output_drc $build/reports/eco.drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer [lindex [split $signal_layers -] end]
}
check_antennas

# Trunk wire off the trunk's layers fails the stage, by the rule the compliance report uses.
set faults [trunk_wire_faults [clock_trunk_nets] [layer_range $clock_layers]]
foreach fault $faults { puts "eco: trunk wire off its layers: $fault" }
if {[llength $faults]} { error "eco: [llength $faults] trunk wires off $clock_layers" }

write_checkpoint_files eco
