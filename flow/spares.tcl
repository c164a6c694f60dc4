# Spare cell groups for metal-only changes, created after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc function_of {master} {
  regsub {x(p[0-9]+|[0-9]+(p[0-9]+)?f?)_ASAP7_75t_[A-Z]+$} $master {}
}

# Functions the synthesized netlist uses most
# Sequential cells, ties, buffers and inverters are not counted, since every group holds
# buffers, inverters and scan flops anyway.
set function_counts {}
set master_counts {}
set netlist [open $build/synth.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*([A-Za-z0-9]+_ASAP7_75t_[A-Z]+)\s} $line -> master]} continue
  set function [function_of $master]
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TIE|BUF|HB|INV|CKINV|DECAP|FILLER|TAP)} $function]} continue
  dict incr function_counts $function
  dict incr master_counts $master
}
close $netlist

set ranked {}
dict for {function count} $function_counts { lappend ranked [list $function $count] }
set ranked [lsort -integer -decreasing -index 1 [lsort -index 0 $ranked]]

# Each function takes its most used drive that repair may also use. The fractional drives
# are left out for the same reason as in repair: they crowd the pins on M1 and M2.
set group_masters {}
set report [open $build/reports/spares.rpt w]
puts $report "Functions of $build/synth.v, most used first"
foreach entry [lrange $ranked 0 [expr {$spare_function_count - 1}]] {
  lassign $entry function count
  set candidates {}
  dict for {master used} $master_counts {
    if {[function_of $master] ne $function || [regexp {x(p|1p)[0-9]} $master]} continue
    lappend candidates [list $master $used]
  }
  set candidates [lsort -integer -decreasing -index 1 [lsort -index 0 $candidates]]
  if {[llength $candidates]} {
    set chosen [lindex $candidates 0 0]
  } else {
    set chosen ${function}x1_ASAP7_75t_R
  }
  if {[$db findMaster $chosen] eq "NULL"} {
    error "spares: no master $chosen for $function"
  }
  lappend group_masters $chosen
  puts $report [format "  %-8s %6d cells  spare %s" $function $count $chosen]
}
foreach {master count} $spare_cells {
  if {[$db findMaster $master] eq "NULL"} { error "spares: no master $master" }
  lappend group_masters {*}[lrepeat $count $master]
}

# Free points
# Cells stand inside the core, off the macros and blocks with their halos, and off the
# hard blockages. Soft blockages count as free, since repair and legalization place there.
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set obstacles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc free_point {x y} {
  if {$x < [$::core xMin] || $x >= [$::core xMax] || $y < [$::core yMin] || $y >= [$::core yMax]} { return 0 }
  foreach box $::obstacles {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return 0 }
  }
  return 1
}

# Logic cells after global placement
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  lappend logic [list [string map {\\ {}} [$inst getName]] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_point {points x y} {
  set best {}
  set best_distance inf
  foreach point $points {
    lassign $point name point_x point_y
    set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
    if {$distance < $best_distance} {
      set best [list $point_x $point_y]
      set best_distance $distance
    }
  }
  return $best
}

# Groups beside the logic most likely to change, at the centre of its registers
set targets {}
foreach {anchor prefixes} $spare_anchors {
  set cells {}
  foreach cell $logic {
    foreach prefix $prefixes {
      if {[string first $prefix [lindex $cell 0]] == 0} { lappend cells $cell; break }
    }
  }
  if {![llength $cells]} { error "spares: no cell of $anchor ($prefixes)" }
  set x [expr {round([tcl::mathop::+ {*}[lmap cell $cells { lindex $cell 1 }]] / double([llength $cells]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap cell $cells { lindex $cell 2 }]] / double([llength $cells]))}]
  if {![free_point $x $y]} {
    lassign [nearest_point $cells $x $y] x y
  }
  lappend targets [list $anchor $x $y]
}

# Grid groups
# The core is cut into tiles of the level's pitch. What must be covered, that is lie within
# the reach less a margin of some group, is every free point of a fine grid and every logic
# cell, so that cells which repair adds later anywhere on the rows find a group too. The
# margin allows for legalization. Tiles are taken fullest first, and a tile gets a group at
# its centre unless all it holds is covered already. Where the centre is not free, or
# points of the tile are still not covered, the uncovered point nearest the centre takes a
# group, until all are.
lassign [lmap pitch $spare_pitch { expr {round($pitch * $dbu)} }] pitch_x pitch_y
set cover [expr {round(($spare_reach - $spare_margin) * $dbu)}]
set step [expr {round($spare_sample * $dbu)}]
set demand $logic
for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    lappend demand [list free $x $y]
  }
}
set tiles {}
foreach point $demand {
  lassign $point name x y
  if {![free_point $x $y]} continue
  set column [expr {($x - [$core xMin]) / $pitch_x}]
  set row [expr {($y - [$core yMin]) / $pitch_y}]
  dict lappend tiles [format "%03d %03d" $row $column] $point
}
set order [lmap key [lsort [dict keys $tiles]] { list $key [llength [dict get $tiles $key]] }]
set order [lsort -integer -decreasing -index 1 $order]

proc covered {point} {
  lassign $point name x y
  foreach target $::targets {
    lassign $target origin target_x target_y
    if {abs($target_x - $x) + abs($target_y - $y) <= $::cover} { return 1 }
  }
  return 0
}

foreach entry $order {
  set key [lindex $entry 0]
  scan $key "%d %d" row column
  set x [expr {[$core xMin] + $column * $pitch_x + $pitch_x / 2}]
  set y [expr {[$core yMin] + $row * $pitch_y + $pitch_y / 2}]
  set centre_free [free_point $x $y]
  while {1} {
    set uncovered [lmap point [dict get $tiles $key] { if {[covered $point]} continue; set point }]
    if {![llength $uncovered]} break
    if {$centre_free} {
      set point [list $x $y]
      set centre_free 0
    } else {
      set point [nearest_point $uncovered $x $y]
    }
    lappend targets [list "tile $column,$row" {*}$point]
  }
}

# Groups
# Gate inputs and flop D pins share tie cells of limited fanout. Flops take core_clk at its
# root and scan_en, and scan_stitch then puts them into the core_clk chains.
set tie_master [$db findMaster $spare_tie_cell]
set tie_output [lindex [lmap mterm [$tie_master getMTerms] {
  if {[$mterm getIoType] eq "OUTPUT"} { $mterm getName } else continue
}] 0]
set clock_net [[$block findBTerm core_clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cluster_width [expr {round($spare_cluster_width * $dbu)}]

set frozen {}
set cell_count 0
set area 0.0
set group 0
foreach target $targets {
  lassign $target origin target_x target_y
  set prefix spare_$group
  set tie_net ""
  set tie_load $spare_tie_fanout
  set tie_count 0
  set kinds {}
  set members {}
  foreach master_name $group_masters {
    set master [$db findMaster $master_name]
    set kind [function_of $master_name]
    dict incr kinds $kind
    set inst [odb::dbInst_create $block $master ${prefix}_${kind}_[dict get $kinds $kind]]
    lappend members $inst
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
      set pin [$mterm getName]
      if {$kind eq "SDFH" && $pin eq "CLK"} {
        [$inst findITerm $pin] connect $clock_net
      } elseif {$kind eq "SDFH" && $pin eq "SE"} {
        [$inst findITerm $pin] connect $scan_enable
      } elseif {$kind eq "SDFH" && $pin eq "SI"} {
        continue
      } else {
        if {$tie_load >= $spare_tie_fanout} {
          set tie [odb::dbInst_create $block $tie_master ${prefix}_TIELO_[incr tie_count]]
          set tie_net [odb::dbNet_create $block ${prefix}_tie_$tie_count]
          [$tie findITerm $tie_output] connect $tie_net
          lappend frozen $tie $tie_net
          lappend members $tie
          set tie_load 0
        }
        [$inst findITerm $pin] connect $tie_net
        incr tie_load
      }
    }
    if {$kind ne "SDFH"} { lappend frozen $inst }
  }

  # Members side by side from the target, row by row
  set start_x [expr {$target_x - $cluster_width / 2}]
  set x $start_x
  set y [expr {(($target_y - [$core yMin]) / $row_height) * $row_height + [$core yMin]}]
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $start_x + $cluster_width} {
      set x $start_x
      set y [expr {$y + $row_height}]
    }
    set site_x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    $inst setLocation $site_x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + $width + $site_width}]
    incr cell_count
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
  }
  puts $report [format "  %-12s %-14s at (%.2f, %.2f) um, %d cells" $prefix $origin \
    [expr {$target_x / double($dbu)}] [expr {$target_y / double($dbu)}] [llength $members]]
  incr group
}
global_connect

# Spare gates, their ties and tie nets are dont_touch, so that repair neither sizes nor
# removes them. The flops stay free, because the tree builder must connect their clock pins.
foreach object $frozen {
  $object setDoNotTouch 1
}

puts $report [format "%d groups, %d cells, %.2f um2" $group $cell_count $area]
close $report
puts [format "spares: %d groups of %d cells, %d cells in all, %.2f um2" $group \
  [expr {$cell_count / $group}] $cell_count $area]
