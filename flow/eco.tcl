# ECO on the routed design: hold buffers and resizes on extracted parasitics, then the
# touched nets routed again

set stage_corners {SS FF}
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

# Pins of every net and the cells behind them, to find the nets that the repair touches
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}
set before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_pins $net]
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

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

# Changes routed
# Only new and resized cells move: the others are locked while they are legalized. The
# wires of the nets whose pins changed go, and the router draws them again.
proc route_changes {fill} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::masters $name]} continue
    if {[dict get $::masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  pad_listed_cells
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # The legalizer keeps no padding beside locked cells, so a new cell can land in it. A
  # second pass with every cell free moves only those.
  detailed_placement

  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $::before $name] && [dict get $::before $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
  }
  puts "eco: $touched nets touched"

  # Long touched nets on the upper layers
  # Routed around the old wires, the new nets of a buffer chain on a 228 um wire into
  # u_shard3 ran 20 to 35 um each on M2, whose resistance is twice that of M4. A level may
  # keep touched nets whose pins span more than a length on a layer range.
  if {[info exists ::long_net_layers]} {
    lassign $::long_net_layers long_length long_layers
    set long_nets {}
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      set name [$net getName]
      if {[dict exists $::before $name] && [dict get $::before $name] eq [net_pins $net]} continue
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      if {[llength $xs] < 2} continue
      set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / [$block getDbUnitsPerMicron]}]
      if {$span > $long_length} { lappend long_nets [get_nets [string map {[ \\[ ] \\]} $name]] }
    }
    puts "eco: [llength $long_nets] touched nets over $long_length um kept on $long_layers"
    route_nets_on_layers $long_nets $long_layers
  }
  global_route -end_incremental -congestion_report_file $::build/reports/eco.congestion.rpt -allow_congestion

  # Plain fillers only, since a decap cell dropped among routed wires breaks their spacing
  if {$fill} {
    filler_placement [lsearch -all -inline $::filler_cells FILLER*]
    global_connect
  }
  check_placement -verbose
  detailed_route -output_drc $::build/reports/eco.drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer [lindex [split $::signal_layers -] end]

  set ::before {}
  set ::masters {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set ::before [$net getName] [net_pins $net]
  }
  foreach inst [$block getInsts] {
    dict set ::masters [$inst getName] [[$inst getMaster] getName]
  }
  return $touched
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

# Setup is repaired under the switching bound of the M7 tracks that the chip may use over
# the level, as check-coupling makes it, where the level gives that pattern: wires there
# that switch against the level's nets cost the top 86 ps of setup at SS beyond grounded
# wires (run r33), more than a margin held for them. The hold repair and the route then
# take the parasitics as built.
proc read_setup_parasitics {} {
  if {[info exists ::coupling_fill]} {
    read_switching_parasitics {*}$::coupling_fill $::build/eco
  } else {
    extract_for_repair $::platform/rcx_patterns.rules
  }
}
read_setup_parasitics
repair_setup
extract_for_repair $platform/rcx_patterns.rules
repair_timing -hold -hold_margin $hold_margin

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
  extract_for_repair $platform/rcx_patterns.rules
  repair_timing -hold -hold_margin $hold_margin
  route_changes 1
  read_setup_parasitics
  puts [format "eco: setup %.1f ps after sizing on the routed repair" [worst_slack -max]]
}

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
