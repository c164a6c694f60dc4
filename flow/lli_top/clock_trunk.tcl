# Top clock trunk: an H from the cluster centre to the four shard clock pins, and a branch
# of about the same unbuffered length to the top's own tree
# Sourced by the clock tree stage before the tree is built. build_clock_trunk puts the
# drivers in once the tree stands.

set db [ord::get_db]
set tech [$db getTech]
set clock_net [[$block findBTerm core_clk] getNet]
proc um {value} { expr {double($value) / $::dbu} }

# Shards and their clock pins
set shards {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $blocks} { lappend shards $inst }
}
set shard_pins [lmap shard $shards { $shard findITerm core_clk }]
set boxes [lmap shard $shards { $shard getBBox }]
set cluster_west [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
set cluster_east [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
set cluster_south [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
set cluster_north [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
set centre_x [expr {($cluster_west + $cluster_east) / 2}]
set spine_south [tcl::mathfunc::max {*}[lmap box $boxes { if {[$box yMax] < $cluster_north} { $box yMax } else continue }]]
set spine_north [tcl::mathfunc::min {*}[lmap box $boxes { if {[$box yMin] > $cluster_south} { $box yMin } else continue }]]
set spine_y [expr {($spine_south + $spine_north) / 2}]

# Shard clock pins stay off the tree, which the builder makes for the top's own sinks
# from the port as usual, so that the branches behind its clock gates are balanced.
foreach iterm $shard_pins {
  $iterm disconnect
}

# Drivers at the west mouth of the spine
# After the tree is built, the port drives two buffers of one kind side by side: one feeds
# the H, the other the wire to the root of the top's tree. The channels hold no cells, so
# the H itself is plain wire.
proc build_clock_trunk {} {
  set master [$::db findMaster $::clock_trunk_buffer]
  set rows [$::block getRows]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set mouth_x [expr {(($::cluster_west - round($::macro_halo * $::dbu) - 4 * [$master getWidth]) / $site_width) * $site_width}]
  set mouth_y [expr {($::spine_y / $row_height) * $row_height}]

  set roots [lmap iterm [$::clock_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  set ::shard_net [clock_driver $master clock_shards $mouth_x $mouth_y $::clock_net]
  set top_net [clock_driver $master clock_top $mouth_x [expr {$mouth_y - $row_height}] $::clock_net]
  foreach iterm $::shard_pins {
    $iterm connect $::shard_net
  }
  foreach iterm $roots {
    $iterm disconnect
    $iterm connect $top_net
  }

  # Length of each way through the H, from the mouth to a shard pin, against the wire to
  # the roots of the top's tree
  set h_length 0
  foreach iterm $::shard_pins {
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set h_length [expr {max($h_length, ($::centre_x - $mouth_x) + abs($::centre_x - $pin_x) + abs($::spine_y - $pin_y))}]
  }
  foreach iterm $roots {
    lassign [[$iterm getInst] getLocation] x y
    puts [format "clock_trunk: H %.1f um a way, top tree root %s %.1f um from the mouth" [um $h_length] \
      [[$iterm getInst] getName] [um [expr {abs($x - $mouth_x) + abs($y - $mouth_y)}]]]
  }

  set_dont_touch [get_cells {clock_shards clock_top}]
  set_dont_touch [get_nets [$::shard_net getName]]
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
