# ECO on the routed design, setup: design repair, resizes and buffers at SS on extracted
# parasitics, then the touched nets routed again. The hold repair follows in a session with
# both corners (flow/eco_hold.tcl).

set stage_corners {SS}
source [file dirname [info script]]/setup.tcl
read_db $build/route.odb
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

# Repair on extracted parasitics
extract_for_repair $platform/rcx_patterns.rules

# A level with blocks brings its clock branches together on these parasitics first.
if {[info exists clock_branch_tolerance]} {
  source $flow_dir/$level/clock_balance.tcl
  balance_routed_sram_row
  balance_routed_branches
  # The delay buffers' nets belong to the trunk, and keep to its layers like the rest.
  space_trunk_pins [clock_trunk_nets] $trunk_pin_distance \
    {apply {{inst} { expr {![dict exists $::masters [$inst getName]]} }}}
  keep_trunk_layers
}

remove_fillers
global_route -start_incremental

# Design repair only where the routed wires break a limit
# The repair also rebuffers nets into the blocks that break no limit, and on a routed
# layout that cost the top up to 236 ps: a BUFx12f on a long net into u_shard1 gave way to
# a BUFx2 and a chain of five buffers. So it runs only where a slew, capacitance or fanout
# limit is broken.
set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
  [sta::max_fanout_violation_count]}]
puts "eco: $violations slew, capacitance and fanout violations on the routed wires"
if {$violations > 0} {
  repair_design
}

# Design repair routed first
# The parasitics of a net that the repair cuts are unknown until it is routed, and the
# setup repair then takes its new buffers as free: a buffer chain that repair_design put on
# a 228 um wire into u_shard3 looked 10 ps early to the setup repair and came out 132 ps
# late. So the design repair's changes are routed ahead of the setup and hold repair.
route_changes 0
extract_for_repair $platform/rcx_patterns.rules
global_route -start_incremental

# Setup repair parasitics
# Setup is repaired at SS under the switching bound of the chip's M7 wires, read as
# check-coupling reads it (flow/bounds.tcl), with SS alone loaded as in the check: wires
# there that switch against the level's nets cost the top 86 ps of setup at SS beyond
# grounded wires (run r33). With both corners loaded the constraints pick one reference pin
# for the port budgets of both, and the shard's repair then read its setup 8.6 ps below the
# check's (run r38).
proc read_setup_parasitics {} {
  bound_parasitics $::build/eco
  read_bounds $::build/eco $::flow_sdc m7_switching
}
read_setup_parasitics
repair_setup

route_changes 1

# Sizing on the routed repair
# The setup repair sees the nets of the cells that it resizes before they are routed again,
# and in one shard the routed result lay 10 ps short of its margin under the bound. Where
# it falls short, cells are sized once more on the routed wires, with no new cell, and the
# changed nets are routed again.
read_setup_parasitics
set routed_slack [worst_slack -max]
puts [format "eco: setup %.1f ps on the routed repair, %s ps aimed for" $routed_slack $setup_margin]
if {$routed_slack < $setup_margin} {
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -skip_buffering -skip_gate_cloning \
    -skip_pin_swap -skip_remap
  route_changes 1
  read_setup_parasitics
  puts [format "eco: setup %.1f ps after sizing on the routed repair" [worst_slack -max]]
}

write_checkpoint_files eco_setup
