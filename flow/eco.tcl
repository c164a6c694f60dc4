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

# Trunk wire below the trunk's layers
# Where a trunk net's driver and its one load stand a few sites apart, the router can join
# their pin accesses on a lower layer: 0.5 um of M4 between the drain's output gate and the
# first buffer of its tree at the top (run r32), which the trunk rule counts as trunk wire
# off its layers, since it lies more than 0.5 um from either cell. Such a load moves 2 um
# further from its driver and is placed again with the ECO's new cells, so that the route
# climbs to the trunk's layers, and its nets are routed again with the touched ones.
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
lassign [split $clock_layers -] low_layer high_layer
set trunk_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set routing_level [$layer getRoutingLevel]
  if {$routing_level >= [[$tech findLayer $low_layer] getRoutingLevel] &&
      $routing_level <= [[$tech findLayer $high_layer] getRoutingLevel]} { lappend trunk_layers [$layer getName] }
}
set reach [expr {round(0.5 * $dbu)}]
proc bridged {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set cells [lmap iterm [$net getITerms] { [$iterm getInst] getBBox }]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia] || [$shape getLength] == 0} continue
    if {[[$shape getTechLayer] getName] in $::trunk_layers} continue
    set near 0
    foreach box $cells {
      if {[$shape xMin] >= [$box xMin] - $::reach && [$shape xMax] <= [$box xMax] + $::reach &&
          [$shape yMin] >= [$box yMin] - $::reach && [$shape yMax] <= [$box yMax] + $::reach} { set near 1; break }
    }
    if {!$near} { return 1 }
  }
  return 0
}
foreach net [clock_trunk_nets] {
  if {![bridged $net]} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { lappend loads [$iterm getInst] }
  }
  if {$driver eq "" || [llength $loads] != 1 || [[lindex $loads 0] isBlock]} {
    puts "eco: trunk net [$net getName] runs below the trunk's layers, and has no single load to move"
    continue
  }
  set load [lindex $loads 0]
  lassign [$driver getLocation] driver_x driver_y
  lassign [$load getLocation] load_x load_y
  set step [expr {round(2.0 * $dbu) * ($load_x >= $driver_x ? 1 : -1)}]
  $load setLocation [expr {$load_x + $step}] $load_y
  dict unset masters [$load getName]
  puts [format "eco: trunk net %s ran below the trunk's layers; %s moved %.1f um from %s" [$net getName] \
    [$load getName] [expr {double($step) / $dbu}] [$driver getName]]
}

# Repair on extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# A level with blocks brings its clock branches together on these parasitics first.
if {[info exists clock_branch_tolerance]} {
  source $flow_dir/$level/clock_balance.tcl
  balance_routed_sram_row
  balance_routed_branches
  # The delay buffers' nets belong to the trunk, and keep to its layers like the rest.
  keep_trunk_layers
}
remove_fillers
global_route -start_incremental
repair_design

# Setup is repaired with grounded wires on the M7 tracks that the chip may use over the
# level, as check-coupling bounds them, where the level gives that pattern: the chip's
# wires there cost the top 26 to 52 ps of setup at SS in run r26, more than a margin held
# for them. They are taken away again before the hold repair and the route.
if {[info exists coupling_fill]} {
  set fill [coupling_fill_wires {*}$coupling_fill]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  repair_setup
  odb::dbNet_destroy $fill
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
  repair_setup
}
repair_timing -hold -hold_margin $hold_margin

# Only new and resized cells move: the others are locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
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

# Wires of the touched nets go, and the router draws them again
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr touched
}
puts "eco: $touched nets touched"
global_route -end_incremental -congestion_report_file $build/reports/eco.congestion.rpt -allow_congestion

# Plain fillers only, since a decap cell dropped among routed wires breaks their spacing
filler_placement [lsearch -all -inline $filler_cells FILLER*]
global_connect
check_placement -verbose
detailed_route -output_drc $build/reports/eco.drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer [lindex [split $signal_layers -] end]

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

write_checkpoint_files eco
