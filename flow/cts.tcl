# Clock tree, then setup and hold repair at the slow and the fast corner

set stage_corners {SS FF}
source [file dirname [info script]]/setup.tcl
read_db $build/placed.odb
read_flow_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the
# registers, so they come off here and go onto the register tree once it is built. Where a
# clock gate of its own drives the pin, the gate comes off the tree instead and later
# stands where the pin's buffer would, so that the gate is the buffer and the pin keeps
# the registers' depth.
set sram_clocks {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $srams} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $sram_clock_pins} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [net_driver $net]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
      set gate_clock [$gate findITerm CLK]
      lappend sram_clocks $iterm [[$gate_clock getNet] getName]
      dict set sram_gates [$iterm getName] $gate
      $gate_clock disconnect
      continue
    }
    lappend sram_clocks $iterm [$net getName]
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $sram_clocks] / 2}] SRAM clock pins held off the tree, [dict size $sram_gates] of them behind a clock gate"

# Trunk of the level, where it has one of its own
if {[file exists $flow_dir/$level/clock_trunk.tcl]} {
  source $flow_dir/$level/clock_trunk.tcl
}

# Tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -no_inverters \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr root_only

# SRAMs onto the register tree
# An SRAM clock pin loads 25 fF, as much as a whole leaf of registers. Each one gets a buffer
# of its own beside the pin, driven from the parent of the nearest leaf net, so that it sits
# at the depth of the registers. Only leaves that reach the pin's old net through buffers
# qualify, so that no clock gate lies between.
proc buffered_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return [$net getName] }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return [$net getName] }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set leaves {}
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set flops 0
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr flops
    }
  }
  if {!$flops} continue
  lassign [[$driver getInst] getLocation] x y
  dict lappend leaves [buffered_root $net] [list [$driver getInst] $x $y]
}

# Supply strap pairs of the lowest strap layer
# An SRAM clock buffer draws as much current as a row of registers. Beside the halo, where
# the rows begin, the first strap pair has no via down to the rails, since a rail that ends
# under a strap leaves the via no enclosure (the shard's VDD drop of 0.94% at two of these
# buffers, run r15). So each buffer is centred under the nearest strap pair that lies wholly
# over its rails, and both rails are fed from right above it.
proc strap_pairs {block layer_name} {
  set layer [[[$block getDataBase] getTech] findLayer $layer_name]
  set straps {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} continue
        if {[$sbox getDY] <= [$sbox getDX]} continue
        lappend straps [list $net_name [$sbox xMin] [$sbox xMax] [$sbox yMin] [$sbox yMax]]
      }
    }
  }
  set pairs {}
  foreach power $straps {
    lassign $power name x0 x1 y0 y1
    if {$name ne "VDD"} continue
    foreach ground $straps {
      lassign $ground ground_name gx0 gx1 gy0 gy1
      if {$ground_name ne "VSS" || abs(($gx0 + $gx1) - ($x0 + $x1)) > 2 * ($x1 - $x0 + $gx1 - $gx0)} continue
      lappend pairs [list [expr {min($x0, $gx0)}] [expr {max($x1, $gx1)}] [expr {max($y0, $gy0)}] [expr {min($y1, $gy1)}]]
    }
  }
  return [lsort -integer -index 0 $pairs]
}
proc site_x {block x y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} continue
    set site_width [[$row getSite] getWidth]
    set origin [$box xMin]
    return [expr {$origin + round(double($x - $origin) / $site_width) * $site_width}]
  }
  return $x
}
set pairs [strap_pairs $block M5]
set rail_margin [expr {round(0.2 * $dbu)}]
set pair_reach [expr {round(6.0 * $dbu)}]

set db [ord::get_db]
set buffer_master [$db findMaster $sram_clock_buffer]
if {![info exists sram_clock_lift]} { set sram_clock_lift 0 }
if {![info exists sram_parent_buffer]} { set sram_parent_buffer "" }
set halo [expr {round($macro_halo * $dbu)}]

# Parent of the leaf nearest to a point, lifted by the given number of buffers
proc nearest_leaf {old_net pin_x pin_y} {
  set best ""
  set best_distance inf
  foreach leaf [dict get $::leaves $old_net] {
    lassign $leaf leaf_buffer x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf_buffer
      set best_distance $distance
    }
  }
  return $best
}

proc sram_parent {old_net pin_x pin_y lift} {
  set best [nearest_leaf $old_net $pin_x $pin_y]
  set parent [[$best findITerm A] getNet]
  for {set level 0} {$level < $lift} {incr level} {
    set driver [net_driver $parent]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set parent [[[$driver getInst] findITerm A] getNet]
  }
  puts [format "cts: SRAM clock parent %s, %d above leaf %s" [$parent getName] $lift [$best getName]]
  return $parent
}

# Net of the tree at a given number of buffers below its root, on the way to the leaf
# nearest to a point
proc sram_tree_net {old_net x y depth} {
  set leaf [nearest_leaf $old_net $x $y]
  set path [list [[$leaf findITerm A] getNet]]
  while {1} {
    set driver [net_driver [lindex $path 0]]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set path [linsert $path 0 [[[$driver getInst] findITerm A] getNet]]
  }
  set ::sram_row_path $path
  set net [lindex $path [expr {min($depth, [llength $path] - 1)}]]
  puts [format "cts: SRAM row branch %s, %d buffers below the root on the way to leaf %s" [$net getName] \
    [lsearch $path $net] [$leaf getName]]
  return $net
}

# Row drivers
# Where the SRAMs stand in one row, the row gets drivers of its own in its gaps and every
# SRAM buffer hangs on the nearest. With each buffer on the parent of its nearest leaf, seven
# of the top's eight shared one 329 um branch and came up to 80 ps late at SS (release 1.1).
# The row takes a branch of its own from higher up, through a feed buffer: hung on a branch
# net that also feeds registers, its long drop made that whole branch 30 to 40 ps late. The
# feed stands halfway down from its parent, above the middle of the row's drivers, so that
# its ways to the drivers are alike. Halfway towards that middle along x as well, it left
# the far driver 13 ps after the near one.
set row_nets {}
if {[info exists sram_row_drivers]} {
  lassign $sram_row_feed feed_master row_depth
  set row_x 0
  set row_y 0
  foreach driver $sram_row_drivers {
    lassign $driver row_master x y
    incr row_x [expr {round($x * $dbu)}]
    incr row_y [expr {round($y * $dbu)}]
  }
  set row_x [expr {$row_x / [llength $sram_row_drivers]}]
  set row_y [expr {$row_y / [llength $sram_row_drivers]}]
  set nearest ""
  set nearest_distance inf
  foreach {iterm old_net} $sram_clocks {
    set box [$iterm getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $row_x) + abs(([$box yMin] + [$box yMax]) / 2 - $row_y)}]
    if {$distance < $nearest_distance} {
      set nearest [list $iterm $old_net]
      set nearest_distance $distance
    }
  }
  set row_parent [sram_tree_net [lindex $nearest 1] $row_x $row_y $row_depth]
  lassign [[[net_driver $row_parent] getInst] getLocation] parent_x parent_y
  set feed_x $row_x
  set feed_y [expr {($parent_y + $row_y) / 2}]
  set feed_buffer [odb::dbInst_create $block [$db findMaster $feed_master] clkbuf_sram_feed]
  $feed_buffer setLocation [site_x $block $feed_x $feed_y] $feed_y
  $feed_buffer setPlacementStatus PLACED
  set feed_net [odb::dbNet_create $block clknet_sram_feed]
  $feed_net setSigType CLOCK
  [$feed_buffer findITerm A] connect $row_parent
  [$feed_buffer findITerm Y] connect $feed_net

  set index 0
  foreach driver $sram_row_drivers {
    lassign $driver row_master x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set row_buffer [odb::dbInst_create $block [$db findMaster $row_master] clkbuf_sram_row_$index]
    $row_buffer setLocation [site_x $block $x $y] $y
    $row_buffer setPlacementStatus PLACED
    set row_net [odb::dbNet_create $block clknet_sram_row_$index]
    $row_net setSigType CLOCK
    [$row_buffer findITerm A] connect $feed_net
    [$row_buffer findITerm Y] connect $row_net
    dict set row_nets $row_net $x
    puts [format "cts: %s at x %.1f um on %s through %s at (%.1f, %.1f) um drives part of the SRAM row" \
      [$row_buffer getName] [expr {double($x) / $dbu}] [$row_parent getName] [$feed_buffer getName] \
      [expr {double($feed_x) / $dbu}] [expr {double($feed_y) / $dbu}]]
    incr index
  }
}

# Row driver nearest to a pin along the row
proc nearest_row_net {row_nets pin_x} {
  set best ""
  dict for {net x} $row_nets {
    if {$best eq "" || abs($x - $pin_x) < abs([dict get $row_nets $best] - $pin_x)} { set best $net }
  }
  return $best
}

# One buffer beside each SRAM clock pin
set index 0
foreach {iterm old_net} $sram_clocks {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[dict size $row_nets]} {
    set parent [nearest_row_net $row_nets $pin_x]
  } else {
    set parent [sram_parent $old_net $pin_x $pin_y $sram_clock_lift]
    set driver [net_driver $parent]
    if {$sram_parent_buffer ne "" && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      [$driver getInst] swapMaster [$db findMaster $sram_parent_buffer]
    }
  }

  set macro_box [[$iterm getInst] getBBox]
  set width [$buffer_master getWidth]
  set west [expr {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x}]
  if {$west} {
    set edge [expr {[$macro_box xMin] - $halo}]
    set x [expr {$edge - $width}]
  } else {
    set edge [expr {[$macro_box xMax] + $halo}]
    set x $edge
  }
  set chosen ""
  foreach pair $pairs {
    lassign $pair x0 x1 y0 y1
    if {$pin_y < $y0 || $pin_y > $y1} continue
    if {$west} {
      if {$x1 <= $edge - $rail_margin && $x1 >= $edge - $pair_reach} { set chosen $pair }
    } elseif {$x0 >= $edge + $rail_margin && $x0 <= $edge + $pair_reach && $chosen eq ""} {
      set chosen $pair
    }
  }
  if {$chosen ne ""} {
    lassign $chosen x0 x1
    set x [site_x $block [expr {($x0 + $x1 - $width) / 2}] $pin_y]
  } else {
    puts "cts: no strap pair within reach of [[$iterm getInst] getName]/[[$iterm getMTerm] getName], buffer at the halo"
  }
  if {[dict exists $sram_gates [$iterm getName]]} {
    # the pin's own clock gate, sized as the buffer, in the buffer's place
    set buffer [dict get $sram_gates [$iterm getName]]
    $buffer swapMaster [$db findMaster $sram_clock_gate]
    if {$west} { set x [expr {$edge - [[$buffer getMaster] getWidth]}] }
    if {$chosen ne ""} {
      set x [site_x $block [expr {($x0 + $x1 - [[$buffer getMaster] getWidth]) / 2}] $pin_y]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm CLK] connect $parent
    [$iterm getNet] setSigType CLOCK
  } else {
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
  }
  puts [format "cts: %s/%s on %s, fed by %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$buffer getName] [$parent getName]]
  incr index
}
global_connect

# Constraints again behind the tree
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer

# Tree evened out
# Each SRAM buffer loads the parent of a leaf, which makes every register under that parent
# late (the input registers by the regfiles by about 40 ps). The tree is evened out by
# skew alone, before a level's own trunk joins it, and the top's branch is then brought to
# the shards' insertion delay. The skew counts the SRAMs too, so SRAMs spread wider than
# the registers let the registers spread as wide: with the page-buffer SRAMs over 31 ps,
# the top's registers went from 22 to 31 ps on placement estimates (release 3.2).
estimate_parasitics -placement
even_clock_tree $clock_max_skew

# Row tap
# The row's arrival follows the depth of the tree net that feeds it, and the tree's depth
# follows the netlist: a tap two buffers below the root left the row 60 ps before the top's
# registers in one build and inside them in another (run r26). The feed takes, of the nets
# on the way from the root to the nearest leaf, the one that brings the mean arrival at the
# SRAM clock pins nearest to the centre of the other registers', on placement estimates.
proc clock_pin_arrivals {pins} {
  lmap pin $pins { get_property $pin arrival_max_rise }
}
proc arrival_centre {arrivals} {
  expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}
}
proc arrival_mean {arrivals} {
  set sum 0.0
  foreach arrival $arrivals { set sum [expr {$sum + $arrival}] }
  expr {$sum / [llength $arrivals]}
}
if {[dict size $row_nets]} {
  set sram_pins {}
  set register_pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set master [get_property [get_property $pin instance] ref_name]
    if {$master in $srams} {
      lappend sram_pins $pin
    } elseif {$master ni $blocks} {
      lappend register_pins $pin
    }
  }
  set feed_input [[$block findInst clkbuf_sram_feed] findITerm A]
  set best ""
  foreach net [lrange $sram_row_path 1 end] {
    $feed_input disconnect
    $feed_input connect $net
    estimate_parasitics -placement
    set distance [expr {[arrival_centre [clock_pin_arrivals $register_pins]] - [arrival_mean [clock_pin_arrivals $sram_pins]]}]
    puts [format "cts: SRAM row fed from %s (%d below the root), SRAMs %.1f ps before the registers' centre" \
      [$net getName] [lsearch $sram_row_path $net] $distance]
    if {$best eq "" || abs($distance) < abs([lindex $best 1])} { set best [list $net $distance] }
  }
  $feed_input disconnect
  $feed_input connect [lindex $best 0]
  estimate_parasitics -placement
  puts [format "cts: SRAM row fed from %s, %.1f ps from the registers' centre" [[lindex $best 0] getName] [lindex $best 1]]
}

if {[info procs build_clock_trunk] ne ""} {
  build_clock_trunk
  balance_clock_branch
}

# Trunk pins apart
# Only the tree's own buffers move here, before the repair legalizes them.
space_trunk_pins [clock_trunk_nets] $trunk_pin_distance \
  {apply {{inst} { string match BUF* [[$inst getMaster] getName] }}}

# Branch rule
# A level may give the trunk nets that the tree builder made a rule of their own.
if {[info exists clock_branch_rule]} {
  set widths {}
  set spacings {}
  foreach {layer rule} $clock_branch_rule {
    lappend widths $layer [lindex $rule 0]
    lappend spacings $layer [lindex $rule 1]
  }
  create_ndr -name clock_branch -width $widths -spacing $spacings
  set branch_nets 0
  foreach net [clock_trunk_nets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} continue
    assign_ndr -ndr clock_branch -net [$net getName]
    incr branch_nets
  }
  puts "cts: $branch_nets branch nets of the trunk take the rule clock_branch"
}

# The tree is frozen, so that repair spends no clock skew on data paths.
set clock_cells {}
foreach net [clock_trunk_nets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[$iterm getInst] isBlock]} { lappend clock_cells [$iterm getInst] }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend clock_cells [$iterm getInst] }
  }
}
set clock_cells [lsort -unique $clock_cells]
foreach inst $clock_cells {
  $inst setDoNotTouch 1
}
puts "cts: [llength $clock_cells] clock cells frozen"

# Repair
estimate_parasitics -placement
repair_design
repair_setup
repair_timing -hold -hold_margin $hold_margin
pad_listed_cells
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
set report $build/reports/cts
report_clock_skew -digits 1 > $report.skew.rpt
foreach scene $stage_corners {
  report_clock_skew -corner $scene -digits 1 >> $report.skew.rpt
  report_clock_latency -corner $scene -digits 1 >> $report.skew.rpt
}
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -digits 1 > $report.hold.rpt
report_worst_slack -max -digits 1 > $report.summary.rpt
report_tns -digits 1 >> $report.summary.rpt
report_worst_slack -min -digits 1 >> $report.summary.rpt
report_design_area >> $report.summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt

write_checkpoint_files cts
