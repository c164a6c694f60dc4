# Top clock trunk: the splitter, one drawn way of wide M6 to each shard and the top's branch
# Sourced by the clock tree stage. build_clock_trunk puts the drivers in and draws the ways
# once the tree stands, and balance_clock_branch then brings the two branches to one arrival.

set db [ord::get_db]
set clock_net [[$block findBTerm core_clk] getNet]
source [file dirname [info script]]/clock_balance.tcl
proc um {value} { expr {double($value) / $::dbu} }

# Shards and their clock pins
set shards {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $blocks} { lappend shards $inst }
}
set shards [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $shards]
set shard_pins [lmap shard $shards { $shard findITerm core_clk }]
set boxes [lmap shard $shards { $shard getBBox }]
set cluster_west [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
set cluster_north [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
set cluster_south [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
set spine_south [tcl::mathfunc::max {*}[lmap box $boxes { if {[$box yMax] < $cluster_north} { $box yMax } else continue }]]
set spine_north [tcl::mathfunc::min {*}[lmap box $boxes { if {[$box yMin] > $cluster_south} { $box yMin } else continue }]]
set spine_y [expr {($spine_south + $spine_north) / 2}]

# Shard clock pins stay off the tree, which the builder makes for the top's own sinks
# from the port as usual, so that the branches behind its clock gates are balanced.
foreach iterm $shard_pins {
  $iterm disconnect
}

proc clock_driver {master name x y input} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Drivers at the mouth
# Cells can stand only west of the spine's mouth and south of the cluster, since the
# channels are placement blockages. The splitter, the top's driver and one driver a shard
# are stacked at the mouth against the spine's blockage, and each way is drawn along the
# spine (see draw_ways below), so the east ways are the longest stretch of wire that no
# repeater can break.
proc build_clock_trunk {} {
  set master [$::db findMaster $::clock_trunk_buffer]
  set rows [$::block getRows]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set mouth_x [expr {(($::cluster_west - round($::macro_halo * $::dbu) - [$master getWidth]) / $site_width) * $site_width}]
  set mouth_y [expr {($::spine_y / $row_height) * $row_height}]

  set roots [lmap iterm [$::clock_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  set split_net [clock_driver $master clock_split $mouth_x $mouth_y $::clock_net]
  set ::top_trunk_net [clock_driver $master clock_top $mouth_x [expr {$mouth_y - $row_height}] $::clock_net]
  foreach iterm $roots {
    $iterm disconnect
    $iterm connect $::top_trunk_net
  }
  foreach iterm $roots {
    lassign [pin_centre $iterm] x y
    puts [format "clock_trunk: top tree root %s %.1f um from the mouth" [[$iterm getInst] getName] \
      [um [expr {abs($x - $mouth_x) + abs($y - $mouth_y)}]]]
  }

  set ways {}
  foreach iterm $::shard_pins index {0 1 2 3} {
    set net [clock_driver $master clock_shard_$index $mouth_x $mouth_y $split_net]
    $iterm connect $net
    lappend ways $net
  }

  # Trunk rule
  # M6 takes a width from the kit's width table, with the table's spacing beside it. M7
  # stays at its minimum width, because a wider M7 wire cannot keep its spacing from a
  # reserved track and the power strap between two of them.
  set widths {}
  set spacings {}
  foreach {layer rule} $::clock_trunk_rule {
    lappend widths $layer [lindex $rule 0]
    lappend spacings $layer [lindex $rule 1]
  }
  create_ndr -name clock_trunk -width $widths -spacing $spacings
  foreach net $ways {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }

  # Each driver stands in the row nearest the track on which its way sets out, and is held
  # there once legalized, since its wire is drawn to it.
  set plan [plan_ways $ways $mouth_x]
  foreach net $ways {
    set driver [[net_driver $net] getInst]
    set row_y [expr {round(double([dict get $plan $net out_row] - $row_height / 2) / $row_height) * $row_height}]
    $driver setLocation $mouth_x $row_y
  }
  pad_listed_cells
  detailed_placement
  foreach net $ways {
    [[net_driver $net] getInst] setPlacementStatus FIRM
  }
  draw_ways $ways $plan
}

# Shapes of one layer that a drawn wire must keep its spacing from: power straps, and
# obstructions such as the reserved M7 tracks
proc layer_shapes {layer} {
  set boxes {}
  foreach obstruction [$::block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  }
  foreach net [$::block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc clear_of {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} { return 0 }
  }
  return 1
}

# M6 tracks on which a wire of the trunk's width keeps its spacing from every strap between
# x0 and x1 and from the shard edges of the spine
proc free_rows {tracks boxes x0 x1} {
  set half [expr {$::trunk_width / 2 + $::trunk_spacing}]
  lmap y $tracks {
    if {$y - $half < $::spine_south || $y + $half > $::spine_north} continue
    if {![clear_of $boxes [expr {$x0 - $half}] [expr {$y - $half}] [expr {$x1 + $half}] [expr {$y + $half}]]} continue
    set y
  }
}

# Free M7 track nearest to x, at or past it in the given direction, for a jog from y0 to y1
proc free_column {tracks boxes x direction y0 y1} {
  set m7 [[$::db getTech] findLayer M7]
  set half [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
  set best ""
  foreach track $tracks {
    if {$direction * ($track - $x) < 0} continue
    if {![clear_of $boxes [expr {$track - $half}] [expr {min($y0, $y1) - $half}] [expr {$track + $half}] [expr {max($y0, $y1) + $half}]]} continue
    if {$best eq "" || abs($track - $x) < abs($best - $x)} { set best $track }
  }
  if {$best eq ""} { error "clock_trunk: no free M7 track for a jog near x [um $x]" }
  return $best
}

# The last jog stands a little off the pin, so that the short piece of M6 between the two
# vias keeps the layer's minimum area.
proc end_column {tracks boxes x y0 y1} {
  set offset [expr {round(0.05 * $::dbu)}]
  set west [free_column $tracks $boxes [expr {$x - $offset}] -1 $y0 $y1]
  set east [free_column $tracks $boxes [expr {$x + $offset}] 1 $y0 $y1]
  expr {$x - $west <= $east - $x ? $west : $east}
}

# Ways planned
# The router does not turn wide wire to a length, so every way is drawn here, and the
# router only joins its driver to it. The ways to a row of shards keep to the band of M6
# between the shard edge and the nearest power strap. Each ends on the track nearest the
# edge (the pin track). The east way runs out on the next track and jogs onto the pin track
# past the column channel. The west way runs out on the third track to the column channel,
# where the pins of the west and east shards are symmetric, jogs onto the pin track and
# comes back west to its pin. Its jog stands so that it is as long as the east way.
proc plan_ways {ways west_end} {
  set tech [$::db getTech]
  set m6 [$tech findLayer M6]
  set m7 [$tech findLayer M7]
  set rule [$::block findNonDefaultRule clock_trunk]
  set ::trunk_width [[$rule getLayerRule $m6] getWidth]
  set ::trunk_spacing [[$rule getLayerRule $m6] getSpacing]
  set tracks [[$::block findTrackGrid $m6] getGridY]
  set step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set gap [expr {max($::trunk_spacing, round($::clock_way_gap * $::dbu))}]
  set ::trunk_pitch [expr {int(ceil(double($::trunk_width + $gap) / $step)) * $step}]
  set columns [[$::block findTrackGrid $m7] getGridX]
  set m6_shapes [layer_shapes $m6]
  set ::m7_shapes [layer_shapes $m7]
  set ::m7_columns $columns

  set pins {}
  foreach net $ways iterm $::shard_pins {
    dict set pins $net [pin_centre $iterm]
  }
  set pin_xs [lmap net $ways { lindex [dict get $pins $net] 0 }]
  set west_x [tcl::mathfunc::min {*}$pin_xs]
  set east_x [tcl::mathfunc::max {*}$pin_xs]
  set centre_x [expr {($west_x + $east_x) / 2}]
  set free [free_rows $tracks $m6_shapes $west_end $east_x]

  set plan {}
  foreach side {north south} edge [list $::spine_north $::spine_south] sign {-1 1} {
    # Three tracks, the first as near the shard edge as the straps let it, so that no signal
    # wire can run between the ways and the shards
    set first [tcl::mathfunc::min {*}[lmap y $free { expr {$sign * ($y - $edge)} }]]
    set band_rows {}
    foreach offset [list 0 $::trunk_pitch [expr {2 * $::trunk_pitch}]] {
      set y [expr {$edge + $sign * ($first + $offset)}]
      if {$y ni $free} { error "clock_trunk: no three free M6 tracks beside the $side shard edge" }
      lappend band_rows $y
    }
    lassign $band_rows pin_row east_row west_row

    # A pin track near enough to the edge leads into the pin on M5. From one farther off the
    # way jogs on M7 to the M6 track nearest the edge first, which takes a minimum-width
    # wire only.
    set edge_row ""
    if {$sign * ($pin_row - $edge) > round($::clock_pin_reach * $::dbu)} {
      set half [expr {[$m6 getWidth] / 2 + $::trunk_spacing}]
      foreach y $tracks {
        set distance [expr {$sign * ($y - $edge)}]
        if {$distance < $half || $distance >= $sign * ($pin_row - $edge)} continue
        if {$edge_row ne "" && $distance >= $sign * ($edge_row - $edge)} continue
        set clear 1
        foreach x [list $west_x $east_x] {
          set clear [expr {$clear && [clear_of $m6_shapes [expr {$x - $::dbu}] [expr {$y - $half}] [expr {$x + $::dbu}] [expr {$y + $half}]]}]
        }
        if {$clear} { set edge_row $y }
      }
      if {$edge_row eq ""} { error "clock_trunk: no M6 track beside the $side shard edge" }
    }

    foreach net $ways {
      lassign [dict get $pins $net] x y
      if {($y > $::spine_y) != ($side eq "north")} continue
      set role [expr {$x < $centre_x ? "west" : "east"}]
      set end_x $x
      if {$edge_row ne ""} { set end_x [end_column $columns $::m7_shapes $x $pin_row $edge_row] }
      dict set plan $net [dict create side $side role $role out_row [set ${role}_row] pin_row $pin_row \
        edge_row $edge_row end_x $end_x]
    }
  }
  return $plan
}

# Paths drawn from the drivers where they stand
proc draw_ways {ways plan} {
  set m1 [[$::db getTech] findLayer M1]
  set ::way_paths {}
  foreach side {north south} {
    set pair {}
    foreach net $ways {
      if {[dict get $plan $net side] ne $side} continue
      set output [[net_driver $net] getBBox]
      set pin_x [expr {[$output xMax] - [$m1 getWidth] / 2}]
      set start_y [expr {([$output yMin] + [$output yMax]) / 2}]
      set start [free_column $::m7_columns $::m7_shapes $pin_x 0 $start_y [dict get $plan $net out_row]]
      dict set pair [dict get $plan $net role] [dict merge [dict get $plan $net] [dict create net $net start $start]]
    }
    set west [dict get $pair west]
    set east [dict get $pair east]
    foreach way [list $west $east] {
      if {[dict get $way role] eq "west"} {
        set length_east [expr {[dict get $east end_x] - [dict get $east start] + $::trunk_pitch}]
        set ideal [expr {([dict get $west end_x] + [dict get $west start] + $length_east - 2 * $::trunk_pitch) / 2}]
        set jog [free_column $::m7_columns $::m7_shapes $ideal 0 [dict get $way out_row] [dict get $way pin_row]]
        set west_jog $jog
      } else {
        set jog [free_column $::m7_columns $::m7_shapes [expr {$west_jog + 2 * $::trunk_pitch}] 1 \
          [dict get $way out_row] [dict get $way pin_row]]
      }
      set path [list [list [dict get $way start] [dict get $way out_row]] [list $jog [dict get $way out_row]] \
        [list $jog [dict get $way pin_row]] [list [dict get $way end_x] [dict get $way pin_row]]]
      if {[dict get $way edge_row] ne ""} {
        lappend path [list [dict get $way end_x] [dict get $way edge_row]]
      }
      set net [dict get $way net]
      dict set ::way_paths $net $path
      set length [draw_way $net $path [lindex $::shard_pins [lsearch $ways $net]]]
      puts [format "clock_trunk: %s drawn %.3f um, out on y %.3f, jog at x %.3f, in on y %.3f" [$net getName] \
        [um $length] [um [lindex $path 0 1]] [um [lindex $path 1 0]] [um [lindex $path end 1]]]
    }
  }
}

# One way drawn as fixed wire, so that signal routes cannot move it. From the end of the
# path, minimum-width M6 (after a jog on M7) and M5 lead into the pin.
proc draw_way {net path pin {join 0}} {
  set tech [$::db getTech]
  set rule [$::block findNonDefaultRule clock_trunk]
  set via67 [$tech findVia VIA67]
  set via56 [$tech findVia VIA56]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  lassign [lindex $path 0] x y
  if {$join} {
    # A plain stack of vias from the driver's output pin, drawn for extraction only
    set output [[net_driver $net] getBBox]
    set pin_x [expr {[$output xMax] - [[$tech findLayer M1] getWidth] / 2}]
    $encoder newPath [$tech findLayer M1] ROUTED
    $encoder addPoint $pin_x [expr {([$output yMin] + [$output yMax]) / 2}]
    $encoder addPoint $pin_x $y
    foreach via {VIA12 VIA23 VIA34 VIA45 VIA56} {
      $encoder addTechVia [$tech findVia $via]
    }
    $encoder addPoint $x $y
  }
  set layer [$tech findLayer M6]
  $encoder newPath $layer FIXED [$rule getLayerRule $layer]
  $encoder addPoint $x $y
  set length 0
  foreach point [lrange $path 1 end] {
    lassign $point next_x next_y
    if {$next_x != $x && $next_y != $y} { error "clock_trunk: the path of [$net getName] is not rectilinear" }
    if {($next_y != $y && [$layer getName] eq "M6") || ($next_x != $x && [$layer getName] eq "M7")} {
      $encoder addTechVia $via67
      set layer [$tech findLayer [expr {[$layer getName] eq "M6" ? "M7" : "M6"}]]
    }
    $encoder addPoint $next_x $next_y
    incr length [expr {abs($next_x - $x) + abs($next_y - $y)}]
    set x $next_x
    set y $next_y
  }

  lassign [pin_centre $pin] pin_x pin_y
  if {[$layer getName] eq "M7"} {
    $encoder addTechVia $via67
    set layer [$tech findLayer M6]
    $encoder newPath $layer FIXED
    $encoder addPoint $x $y
    $encoder addPoint $pin_x $y
  }
  $encoder addTechVia $via56
  $encoder addPoint $pin_x $pin_y
  $encoder addITerm $pin
  $encoder end
  return $length
}

# Parasitics of the drawn ways
# Placement estimates know neither their width nor the turn of the west ways, so the ways
# are extracted once they are drawn, and read again over every new estimate.
proc extract_ways {} {
  set ways [lmap iterm $::shard_pins { $iterm getNet }]
  foreach net $ways {
    odb::dbWire_destroy [$net getWire]
    draw_way $net [dict get $::way_paths $net] [lindex $::shard_pins [lsearch $ways $net]] 1
  }
  extract_drawn_wires $::platform/rcx_patterns.rules
  set ::way_parasitics $::build/ways.spef
  write_spef -nets [get_nets [lmap net $ways { $net getName }]] $::way_parasitics
  foreach net $ways {
    odb::dbWire_destroy [$net getWire]
    draw_way $net [dict get $::way_paths $net] [lindex $::shard_pins [lsearch $ways $net]]
  }
}

proc estimate_clock_parasitics {} {
  estimate_parasitics -placement
  read_spef $::way_parasitics
}

# Branch estimate at the clock tree stage
# The branches are balanced after routing (flow/lli_top/clock_balance.tcl, run by the ECO
# round), on extracted parasitics: placement estimates put the top's centre 20 to 40 ps
# later against the shards than the routed layout. The estimate is only reported here.
proc balance_clock_branch {} {
  extract_ways
  estimate_clock_parasitics
  puts [format "clock_trunk: estimated at the clock tree stage, top registers %.1f ps after the shards'" \
    [expr {[top_register_centre] - [shard_register_centre]}]]

  set_dont_touch [get_cells {clock_split clock_shard_* clock_top}]
  set_dont_touch [get_nets {clock_split_out clock_shard_*_out clock_top_out}]
}
