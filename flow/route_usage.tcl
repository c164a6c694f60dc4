# Use of routing capacity per gcell after global route, for flow/usage_image.py

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
source [file dirname [info script]]/$level/settings.tcl
read_db $build/groute.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Routing layers
lassign [split $signal_layers -] bottom_layer top_layer
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $bottom_level
      && [$layer getRoutingLevel] <= $top_level} {
    lappend layers $layer
  }
}

# Grid of the stage's last route
# The router keeps each layer's whole track count as the capacity of a gcell and counts
# the tracks that blockages and the layer adjustments take as used, along with the wires.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set columns [llength $grid_x]
set rows [llength $grid_y]
set routed_total 0
foreach layer $layers {
  set name [$layer getName]
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set capacity($name,$i,$j) [$grid getCapacity $layer $i $j]
      set routed($name,$i,$j) [$grid getUsage $layer $i $j]
      set routed_total [expr {$routed_total + $routed($name,$i,$j)}]
    }
  }
}
if {$routed_total == 0} {
  error "route usage: $build/groute.odb holds no usage grid of the global route"
}

# Grid without wires
# The same layers and adjustments are routed again with every net skipped, so that the
# grid holds only what blockages and adjustments take. The wires' share is the difference.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {adjusted share} $routing_adjustments {
  set_global_routing_layer_adjustment $adjusted $share
}
global_route -skip_large_fanout_nets 0 -critical_nets_percentage 0 -allow_congestion -verbose
set grid [$block getGCellGrid]
if {[llength [$grid getGridX]] != $columns || [llength [$grid getGridY]] != $rows} {
  error "route usage: the empty route made a grid of another size"
}

# Usage per gcell
# Tracks are summed over the layers of each direction, and a gcell shows the fuller
# direction. Gcells with no free track in either direction, such as those under a
# shard's obstructions, are left out.
set die [$block getDieArea]
set table [open $build/reports/groute.usage.csv w]
puts $table "x_min,y_min,x_max,y_max,horizontal,vertical,usage,fullest_layer,fullest_layer_usage"
set negative 0
set shares {}
for {set i 0} {$i < $columns} {incr i} {
  set x_min [expr {[lindex $grid_x $i] / double($dbu)}]
  set x_max [expr {($i + 1 < $columns ? [lindex $grid_x $i+1] : [$die xMax]) / double($dbu)}]
  for {set j 0} {$j < $rows} {incr j} {
    set y_min [expr {[lindex $grid_y $j] / double($dbu)}]
    set y_max [expr {($j + 1 < $rows ? [lindex $grid_y $j+1] : [$die yMax]) / double($dbu)}]
    array set wires {HORIZONTAL 0 VERTICAL 0}
    array set free {HORIZONTAL 0 VERTICAL 0}
    set fullest_layer ""
    set fullest_usage 0.0
    foreach layer $layers {
      set name [$layer getName]
      set taken [$grid getUsage $layer $i $j]
      set layer_wires [expr {$routed($name,$i,$j) - $taken}]

      # A few layer gcells take more tracks without wires than the stage's route counted
      # in all. They are counted as empty, and their number is reported.
      if {$layer_wires < 0} {
        incr negative
        set layer_wires 0
      }
      set layer_free [expr {$capacity($name,$i,$j) - $taken}]
      if {$layer_free <= 0} continue
      set direction [$layer getDirection]
      set wires($direction) [expr {$wires($direction) + $layer_wires}]
      set free($direction) [expr {$free($direction) + $layer_free}]
      set layer_usage [expr {double($layer_wires) / $layer_free}]
      if {$fullest_layer eq "" || $layer_usage > $fullest_usage} {
        set fullest_layer $name
        set fullest_usage $layer_usage
      }
    }
    if {$fullest_layer eq ""} continue
    foreach direction {HORIZONTAL VERTICAL} {
      set usage($direction) [expr {$free($direction) > 0 ? double($wires($direction)) / $free($direction) : 0.0}]
    }
    set gcell_usage [expr {max($usage(HORIZONTAL), $usage(VERTICAL))}]
    lappend shares [list $gcell_usage $x_min $y_min $fullest_layer $fullest_usage]
    puts $table [format "%.3f,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f,%s,%.3f" $x_min $y_min $x_max $y_max \
      $usage(HORIZONTAL) $usage(VERTICAL) $gcell_usage $fullest_layer $fullest_usage]
  }
}
close $table

# Die and macro outlines
set outlines [open $build/reports/groute.outlines.csv w]
puts $outlines "kind,name,x_min,y_min,x_max,y_max"
puts $outlines [format "die,%s,%.3f,%.3f,%.3f,%.3f" $level [expr {[$die xMin] / double($dbu)}] \
  [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set kind [expr {[string match fake* [$master getName]] ? "sram" : "block"}]
  puts $outlines [format "%s,%s,%.3f,%.3f,%.3f,%.3f" $kind [$inst getName] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $outlines

# Summary
set shares [lsort -real -decreasing -index 0 $shares]
set counted [llength $shares]
set report [open $build/reports/groute.usage.rpt w]
foreach channel [list stdout $report] {
  puts $channel "route usage of $level: $counted gcells with free tracks"
  foreach bound {0.5 0.7 0.8 0.9 1.0} {
    set above 0
    foreach entry $shares {
      if {[lindex $entry 0] <= $bound} break
      incr above
    }
    puts $channel [format "  above %3.0f%%: %6d gcells (%.2f%%)" [expr {100 * $bound}] $above \
      [expr {100.0 * $above / $counted}]]
  }
  puts $channel "  fullest gcells (usage, lower left corner in um, fullest layer and its usage):"
  foreach entry [lrange $shares 0 19] {
    lassign $entry gcell_usage x_min y_min fullest_layer fullest_usage
    puts $channel [format "    %5.1f%% at (%.2f, %.2f), %s %.1f%%" [expr {100 * $gcell_usage}] $x_min $y_min \
      $fullest_layer [expr {100 * $fullest_usage}]]
  }
  if {$negative} {
    puts $channel "  $negative layer gcells took more tracks without wires than after the route, counted as empty"
  }
}
close $report
