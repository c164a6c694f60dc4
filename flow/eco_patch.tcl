# Functional ECO on the routed top: the patched RTL's changed cones go into the database,
# the cells they leave dead go, the new cells are placed and repaired with every unchanged
# cell locked, and only the changed nets are routed again. The clock tree stays as built.

set stage_corners {SS FF}
source [file dirname [info script]]/setup.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers share} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
keep_trunk_layers
source $::env(ECO_CONES)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set record [open $build/reports/eco_patch.rpt w]
proc note {text} {
  puts "eco_patch: $text"
  puts $::record $text
}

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

# State at the start
set start_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set start_nets [$net getName] [net_pins $net]
}
set start_masters {}
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    continue
  }
  dict set start_masters [$inst getName] [$master getName]
}
remove_fillers
global_route -start_incremental

proc must_find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco_patch: no instance $name in the routed design" }
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { error "eco_patch: net $name exists already" }
  return $net
}

# Nets of the patch
# An input port is taken after its input buffer, where the routed design has one.
set nets {}
set tie_cells {}
foreach entry $eco_nets {
  lassign $entry name kind first second
  switch $kind {
    new - register {
      dict set nets $name [new_net eco_net_[string trim $name _]]
    }
    instance {
      set iterm [[must_find_inst $first] findITerm $second]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [new_net eco_net_[string trim $name _]]
        $iterm connect $net
      }
      dict set nets $name $net
    }
    port {
      set net [[$block findBTerm $first] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
      }
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[regexp {^BUF} [[$buffer getMaster] getName]]} {
          set net [[$buffer findITerm Y] getNet]
        }
      }
      dict set nets $name $net
    }
    tie {
      set master [$db findMaster ${first}x1_ASAP7_75t_R]
      set cell [odb::dbInst_create $block $master eco_tie_[string trim $name _]]
      set net [new_net eco_net_[string trim $name _]]
      [$cell findITerm [expr {$first eq "TIEHI" ? "H" : "L"}]] connect $net
      lappend tie_cells $cell
      dict set nets $name $net
    }
  }
}

# New cells
set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$cell eq "NULL"} { error "eco_patch: cannot create $name ($master)" }
  dict for {pin net} $pins {
    [$cell findITerm $pin] connect [dict get $nets $net]
  }
  lappend new_cells $cell
}
lappend new_cells {*}$tie_cells

# New registers as scan flops on scan_en, clock and scan input set after placement
set scan_enable [[$block findBTerm scan_en] getNet]
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name master pins
  if {![regsub {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master {SDFH\1} scan_master]} {
    error "eco_patch: register $name is a $master, which has no scan twin here"
  }
  # Bus bits keep the escaped brackets that the routed design's register names have.
  set cell [odb::dbInst_create $block [$db findMaster $scan_master] [string map {[ \\[ ] \\]} $name]]
  if {$cell eq "NULL"} { error "eco_patch: cannot create register $name" }
  dict for {pin net} $pins {
    if {$pin eq "CLK"} continue
    [$cell findITerm $pin] connect [dict get $nets $net]
  }
  [$cell findITerm SE] connect $scan_enable
  lappend new_registers $cell
}

# Changed endpoints
set released {}
foreach entry $eco_endpoints {
  lassign $entry name pin net
  set iterm [[must_find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets $net]
  if {$old ne "NULL"} { lappend released $old }
}
note "[llength $new_cells] cells and [llength $new_registers] registers added, [llength $eco_endpoints] endpoints moved to new cones"

# Page-buffer SRAM clock
# In release 1.1 seven of the eight SRAM clock buffers hang on one 329 um minimum-width
# net, a 108 um drop from the lifted parent and then the length of the row, which makes
# them up to 80 ps late, while u_ram0 takes a short net from another branch. A buffer of
# their own in the row's middle gap drives all eight, which brings the top's registers and
# SRAMs within their 45 ps share. The delay buffer that the branch balance put ahead of the
# shards' splitter on estimated parasitics goes too, which brings the two levels' centres
# within their 20 ps.
set sram_buffers [lmap index {0 1 2 3 4 5 6 7} { must_find_inst clkbuf_sram_$index }]
set row_feed [[[lindex $sram_buffers 1] findITerm A] getNet]
set row_buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] clkbuf_sram_row]
set row_net [new_net clknet_sram_row]
$row_net setSigType CLOCK
$row_feed setDoNotTouch 0
[$row_buffer findITerm A] connect $row_feed
[$row_buffer findITerm Y] connect $row_net
foreach buffer $sram_buffers {
  $buffer setDoNotTouch 0
  set input [$buffer findITerm A]
  set old [$input getNet]
  $old setDoNotTouch 0
  $input disconnect
  $input connect $row_net
  $old setDoNotTouch 1
  $buffer setDoNotTouch 1
}
$row_feed setDoNotTouch 1
$row_net setDoNotTouch 1
$row_buffer setLocation [expr {int(124.0 * $dbu)}] [expr {int(4.86 * $dbu)}]
$row_buffer setPlacementStatus PLACED
$row_buffer setDoNotTouch 1
note "clock: [$row_buffer getName] on [$row_feed getName] drives [llength $sram_buffers] SRAM clock buffers"
puts $record "clock cell [$row_buffer getName] added"
foreach buffer $sram_buffers {
  puts $record "clock cell [$buffer getName] moved to [$row_net getName]"
}

set delay [must_find_inst clock_delay_0]
set split [must_find_inst clock_split]
set port_net [[$delay findITerm A] getNet]
set delay_net [[$delay findITerm Y] getNet]
foreach object [list $delay $split $port_net $delay_net] { $object setDoNotTouch 0 }
[$split findITerm A] disconnect
[$split findITerm A] connect $port_net
odb::dbInst_destroy $delay
odb::dbNet_destroy $delay_net
$split setDoNotTouch 1
$port_net setDoNotTouch 1
note "clock: clock_delay_0 taken out, clock_split on [$port_net getName]"
puts $record "clock cell clock_delay_0 removed"
puts $record "clock cell clock_split moved to [$port_net getName]"

# Dead cells
# Only cells behind the endpoints' old nets are swept, so that anything the routed design
# already had unloaded stays as it was.
proc unloaded {net} {
  if {[llength [$net getBTerms]]} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 0 }
  }
  return 1
}
set removed {}
set pending $released
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[catch {$net getName}] || ![unloaded $net]} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne "NULL"} {
    set master [$driver getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} continue
    set dead 1
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![unloaded [$iterm getNet]]} { set dead 0 }
    }
    if {!$dead} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    lappend pending {*}$inputs
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
note "[llength $removed] cells removed that drove nothing after the change"
foreach name [lsort $removed] {
  puts $record "removed $name"
}

# Placement
# Each new cell starts at the mean of the cells it connects to, the unchanged ones fixed,
# and the legalizer then takes it to the nearest free sites. Nets of more than 16 pins
# (scan enable, clocks) do not pull. A new register follows its D input alone, so that the
# drain's stall register stays beside the drain pins whose gate it takes, however far its
# counter is.
set added [concat $new_cells $new_registers]
set position {}
set fixed {}
foreach cell $added {
  dict set position [$cell getName] {}
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
foreach cell $added {
  set neighbours {}
  set register [expr {$cell in $new_registers}]
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {$register && [[$iterm getMTerm] getName] ne "D"} continue
    set pins [concat [$net getITerms]]
    if {[llength $pins] > 16} continue
    foreach other $pins {
      set inst [$other getInst]
      if {$inst ne $cell} { lappend neighbours [$inst getName] }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend neighbours [list port [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
  dict set position [$cell getName] [list 0 0 $neighbours]
}
dict for {name entry} $position {
  foreach neighbour [lindex $entry 2] {
    if {[lindex $neighbour 0] eq "port"} continue
    if {![dict exists $position $neighbour] && ![dict exists $fixed $neighbour]} {
      dict set fixed $neighbour [centre [$block findInst $neighbour]]
    }
  }
}
set core [$block getCoreArea]
set start [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
set places {}
foreach name [dict keys $position] { dict set places $name $start }
for {set round 0} {$round < 60} {incr round} {
  set next {}
  dict for {name entry} $position {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach neighbour [lindex $entry 2] {
      if {[lindex $neighbour 0] eq "port"} {
        lassign [lrange $neighbour 1 2] x y
      } elseif {[dict exists $fixed $neighbour]} {
        lassign [dict get $fixed $neighbour] x y
      } else {
        lassign [dict get $places $neighbour] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    dict set next $name [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : [dict get $places $name]}]
  }
  set places $next
}
foreach cell $added {
  lassign [dict get $places [$cell getName]] x y
  set master [$cell getMaster]
  $cell setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $cell setPlacementStatus PLACED
}

# Only new cells move: every other one is locked while they are legalized.
proc lock_unchanged {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_masters [$inst getName]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}
proc legalize_new {} {
  set locked [lock_unchanged]
  pad_listed_cells
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
legalize_new

# Clock of the new registers
# Each takes the nearest leaf of core_clk that no clock gate feeds, with at most four new
# sinks a leaf so that no leaf's load grows much.
proc ungated_core_leaf {net} {
  set depth 0
  while {$depth < 32} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "core_clk"}]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
    incr depth
  }
  return 0
}
set leaves {}
foreach net [$block getNets] {
  set sinks 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks == 0 || $driver eq "NULL" || ![ungated_core_leaf $net]} continue
  lappend leaves [list $net [centre $driver]]
}
set leaf_use {}
foreach cell $new_registers {
  lassign [centre $cell] x y
  set best {}
  foreach leaf $leaves {
    lassign $leaf net point
    if {[dict exists $leaf_use [$net getName]] && [dict get $leaf_use [$net getName]] >= 4} continue
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
  }
  if {$best eq ""} { error "eco_patch: no clock leaf for [$cell getName]" }
  lassign $best net distance
  [$cell findITerm CLK] connect $net
  dict incr leaf_use [$net getName]
  puts $record "sink [$cell getName] on [$net getName]"
  note [format "clock: %s on %s, its driver %.1f um away" [$cell getName] [$net getName] [expr {$distance / $dbu}]]
}

# Scan
# New registers go into the core_clk chain whose flop lies nearest, in the order of a
# nearest-neighbour walk, between that flop and the one after it.
proc chain_links {} {
  set links {}
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[dict exists $::start_masters [$inst getName]] == 0} continue
    set si [$inst findITerm SI]
    if {[$si getNet] eq "NULL"} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![ungated_core_leaf $clock]} continue
    lappend links $inst
  }
  return $links
}
set links [chain_links]
set groups {}
foreach cell $new_registers {
  set group [expr {[string match u_drain.* [$cell getName]] ? "drain" : "registers"}]
  dict lappend groups $group $cell
}
dict for {group cells} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $cells {
    lassign [centre $cell] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set middle [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
  set best {}
  foreach inst $links {
    lassign [centre $inst] x y
    set distance [expr {abs($x - [lindex $middle 0]) + abs($y - [lindex $middle 1])}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $inst $distance] }
  }
  set after [lindex $best 0]
  set si [$after findITerm SI]
  set source [$si getNet]
  $si disconnect
  set order {}
  set point [centre $after]
  set left $cells
  while {[llength $left]} {
    set nearest {}
    foreach cell $left {
      lassign [centre $cell] x y
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $cell $distance] }
    }
    set cell [lindex $nearest 0]
    lappend order $cell
    set left [lsearch -all -inline -not -exact $left $cell]
    set point [centre $cell]
  }
  foreach cell $order {
    [$cell findITerm SI] connect $source
    set source [[$cell findITerm QN] getNet]
  }
  $si connect $source
  note "scan: [llength $order] new registers ([[lindex $order 0] getName] first) ahead of [$after getName]"
}

# Repair of the new paths
# Unchanged cells and the clock nets are left alone, so that repair sizes and buffers only
# what the patch brought.
set unchanged {}
foreach inst [$block getInsts] {
  if {[dict exists $start_masters [$inst getName]]} { lappend unchanged [string map {[ \\[ ] \\]} [$inst getName]] }
}
set_dont_touch [get_cells -quiet $unchanged]
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
legalize_new
unset_dont_touch [get_cells -quiet $unchanged]

# Cells added, removed, resized and moved
set added_names {}
set resized_names {}
set moved_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_masters $name]} {
    lappend added_names $name
  } elseif {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    lappend resized_names $name
  }
}
note "cells added [llength $added_names], removed [llength $removed], resized [llength $resized_names]"

# Routing of the changed nets
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr touched
}
note "nets rerouted $touched"
assign_ndr -ndr clock_branch -net [$row_net getName]
keep_trunk_layers
global_route -end_incremental -congestion_report_file $build/reports/eco_patch.congestion.rpt -allow_congestion

# Fill
# The fillers of the routed design come back under their names wherever no new cell
# stands, and plain fillers close the gaps, since a decap cell dropped among routed wires
# breaks their spacing.
set taken {}
foreach inst [$block getInsts] {
  if {[dict exists $start_masters [$inst getName]]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped {}
foreach filler $fillers {
  lassign $filler name master x y orient
  set width [[$db findMaster $master] getWidth]
  set clash 0
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set clash 1; break }
    }
  }
  if {$clash} {
    lappend dropped $name
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
note "fill: $restored fillers kept, [llength $dropped] made way for new cells"
foreach name $dropped {
  puts $record "filler removed $name"
}
filler_placement -prefix ECO_FILLER_ [lsearch -all -inline $filler_cells FILLER*]
global_connect
check_placement -verbose
detailed_route -output_drc $build/reports/eco_patch.drc.rpt -bottom_routing_layer M1 \
  -top_routing_layer [lindex [split $signal_layers -] end]
note "detailed route: [detailed_route_num_drvs] violations left"
check_antennas
close $record

write_checkpoint_files eco
