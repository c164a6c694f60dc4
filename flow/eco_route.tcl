# Nets that a repair touches, and their routing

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

