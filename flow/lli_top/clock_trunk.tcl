# Top clock trunk: one driver and one equal way of plain wire to each shard clock pin, and
# a branch for the top's own tree that starts with the same length of wire
# Sourced by the clock tree stage before the tree is built. build_clock_trunk puts the
# drivers in once the tree stands, and balance_clock_branch then brings the two branches
# to one arrival.

set db [ord::get_db]
set clock_net [[$block findBTerm core_clk] getNet]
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

# Drivers in the west column
# After the tree is built, the port drives a splitter and the driver of the top's branch.
# The splitter feeds one driver a shard, two of them at the mouth of the spine for the
# east shards and two as far south for the west shards, and each driver reaches its shard
# clock pin over plain wire, since the channels hold no cells. The west drivers stand so
# far south that their way to the pin is as long as that from the mouth to an east pin,
# and the splitter stands halfway, so that all four ways are equal by construction. The
# top's branch is routed to the same length (see matched_clock_nets in the settings).
# Wire delay is the same at every corner, so the top's branch must carry as much of it.
proc build_clock_trunk {} {
  set master [$::db findMaster $::clock_trunk_buffer]
  set rows [$::block getRows]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set mouth_x [expr {(($::cluster_west - round($::macro_halo * $::dbu) - 4 * [$master getWidth]) / $site_width) * $site_width}]
  set mouth_y [expr {($::spine_y / $row_height) * $row_height}]

  # Longest way from the mouth, to an east pin
  set way 0
  foreach iterm $::shard_pins {
    lassign [pin_centre $iterm] x y
    set way [expr {max($way, abs($x - $mouth_x) + abs($y - $mouth_y))}]
  }
  set drop [expr {$way - ($::cluster_west + [[[lindex $::shards 0] getBBox] xMax]) / 2 + $mouth_x}]
  set split_y [expr {round(($mouth_y - $drop / 2) / $row_height) * $row_height}]

  set roots [lmap iterm [$::clock_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  set split_net [clock_driver $master clock_split $mouth_x $split_y $::clock_net]
  set ::top_trunk_net [clock_driver $master clock_top $mouth_x [expr {$split_y - $row_height}] $::clock_net]
  foreach iterm $roots {
    $iterm disconnect
    $iterm connect $::top_trunk_net
  }

  set east_row 0
  foreach iterm $::shard_pins index {0 1 2 3} {
    lassign [pin_centre $iterm] x y
    set reach [expr {abs($x - $mouth_x)}]
    if {$reach + abs($y - $mouth_y) >= $way - $row_height} {
      set driver_y [expr {$mouth_y + $east_row * $row_height}]
      incr east_row
    } else {
      set driver_y [expr {round(($y - ($way - $reach)) / $row_height) * $row_height}]
    }
    set net [clock_driver $master clock_shard_$index $mouth_x $driver_y $split_net]
    $iterm connect $net
    puts [format "clock_trunk: %s/core_clk %.1f um from its driver, which is %.1f um from the splitter" \
      [[$iterm getInst] getName] [um [expr {$reach + abs($y - $driver_y)}]] [um [expr {abs($driver_y - $split_y)}]]]
  }
  foreach iterm $roots {
    lassign [pin_centre $iterm] x y
    puts [format "clock_trunk: top tree root %s %.1f um from the mouth" [[$iterm getInst] getName] \
      [um [expr {abs($x - $mouth_x) + abs($y - $mouth_y)}]]]
  }

  # Twice the width and spacing on the long ways, for less wire delay and alike coupling
  create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
  foreach net [concat [list $split_net $::top_trunk_net] [lmap index {0 1 2 3} { $::block findNet clock_shard_${index}_out }]] {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# Insertion delay of a shard, from its timing view: the middle of its earliest and latest
# register at the smallest input slew
proc shard_insertion {} {
  set view [open $::env(FLOW_BLOCK_VIEWS)/[lindex $::blocks 0]_SS.lib]
  set kind ""
  set delays {}
  while {[gets $view line] >= 0} {
    if {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> found]} {
      set kind $found
    } elseif {$kind ne "" && [regexp {values\("([0-9.]+)} $line -> delay]} {
      dict set delays $kind $delay
      set kind ""
    }
  }
  close $view
  if {![dict exists $delays min] || ![dict exists $delays max]} {
    error "clock_trunk: no clock tree path in the shard's view"
  }
  expr {([dict get $delays min] + [dict get $delays max]) / 2}
}

proc mean_register_arrival {} {
  set pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] ni $::blocks} { lappend pins $pin }
  }
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  expr {$sum / [llength $pins]}
}

# Latest arrival at a shard clock pin. Before routing the ways to the west shards are
# estimated at their straight length, and the router makes them as long as the east ones.
proc shard_pin_arrival {} {
  tcl::mathfunc::max {*}[lmap iterm $::shard_pins {
    get_property [get_pins [[$iterm getInst] getName]/core_clk] arrival_max_rise
  }]
}

# A delay buffer in front of the given input pins, beside the cell of the first of them
proc delay_buffer {name iterms} {
  set master [$::db findMaster $::clock_delay_buffer]
  set input [[lindex $iterms 0] getNet]
  lassign [[[lindex $iterms 0] getInst] getLocation] x y
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {max(0, $x - [$master getWidth])}] $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  return $inst
}

proc remove_delay_buffer {inst iterms} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Branches balanced
# A shard's registers sit the shard's own insertion delay behind its clock pin, and the
# mean of the top's registers must meet them. Whichever branch is early gets delay
# buffers in a chain: the top's at the root of its tree, where its trunk ends, and the
# shards' ahead of their splitter, so that the four ways stay plain wire and alike. The
# chain grows until the two agree within half a buffer.
proc balance_clock_branch {} {
  set insertion [shard_insertion]
  set top_heads [lmap iterm [$::top_trunk_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  set shard_heads [list [[$::block findInst clock_split] findITerm A]]
  set previous ""
  for {set count 0} {$count < 24} {incr count} {
    estimate_parasitics -placement
    set difference [expr {[mean_register_arrival] - [shard_pin_arrival] - $insertion}]
    puts [format "clock_trunk: top registers %.1f ps after the shards' with %d delay buffers" $difference $count]
    if {$previous ne "" && abs($difference) >= abs($previous)} {
      remove_delay_buffer $last $last_heads
      puts "clock_trunk: the last delay buffer taken out again"
      break
    }
    if {abs($difference) < 2} break
    set previous $difference
    if {$difference < 0} {
      set last_heads $top_heads
      set last [delay_buffer clock_delay_$count $top_heads]
      set top_heads [list [$last findITerm A]]
    } else {
      set last_heads $shard_heads
      set last [delay_buffer clock_delay_$count $shard_heads]
      set shard_heads [list [$last findITerm A]]
    }
  }

  set_dont_touch [get_cells {clock_split clock_shard_* clock_top clock_delay_*}]
  set_dont_touch [get_nets {clock_split_out clock_shard_*_out clock_top_out clock_delay_*_out}]
}
