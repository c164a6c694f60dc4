# Manufacturability rules of a level: clock trunk layers, padding of listed cells, reserved M7 tracks

set platform $::env(PLATFORM_DIR)
set level $::env(CHECK_LEVEL)
set failures {}

proc say {line} {
  puts $line
  puts $::report $line
}
set report [open $::env(CHECK_REPORT) w]
say "compliance: $level, $::env(CHECK_DEF)"

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
# The level's own LEF, for the obstructions it shows over the reserved tracks
set abstract [expr {[info exists ::env(CHECK_ABSTRACT)] ? $::env(CHECK_ABSTRACT) : ""}]
if {$abstract ne "" && [file exists $abstract]} {
  read_lef $abstract
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# Shapes of a via placed at x y, as {layer xlo ylo xhi yhi}
proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    lappend boxes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $boxes
}

# Routed shapes of a net, as {kind layer xlo ylo xhi yhi length}
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lassign [$shape getViaXY] x y
      foreach box [via_boxes $via $x $y] { lappend shapes [list via {*}$box 0] }
    } else {
      lappend shapes [list wire [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] [$shape getLength]]
    }
  }
  return $shapes
}

# Clock trunk
# The rule is the layout stages' own (flow/trunk_rule.tcl).
source [file dirname [info script]]/../../flow/trunk_rule.tcl
set trunk_layers $::env(CHECK_TRUNK_LAYERS)
lassign [clock_net_levels $::env(CHECK_CLOCKS)] trunk leaf_count
foreach clock $::env(CHECK_CLOCKS) {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { lappend failures "no clock port $clock" }
}
say "compliance: clock nets from $::env(CHECK_CLOCKS): [llength $trunk] trunk, $leaf_count leaf level"

set by_layer {}
set unrouted {}
foreach net $trunk {
  set classes [trunk_wire_classes $net $trunk_layers]
  if {![llength $classes]} {
    lappend unrouted [$net getName]
    continue
  }
  foreach item $classes {
    lassign $item layer length class
    set key [expr {$class eq "access" ? "$layer access" : $layer}]
    dict set by_layer $key [expr {[expr {[dict exists $by_layer $key] ? [dict get $by_layer $key] : 0}] + $length}]
  }
}
set faults [trunk_wire_faults $trunk $trunk_layers]
foreach key [lsort -dictionary [dict keys $by_layer]] {
  say [format "compliance:   trunk wire %-10s %10.1f um" $key [um [dict get $by_layer $key]]]
}
if {![llength $trunk]} {
  lappend failures "no clock trunk: every clock net reaches registers directly, so trunk wire is not measured"
} elseif {[llength $unrouted]} {
  lappend failures "trunk wire not measured: [llength $unrouted] of [llength $trunk] trunk nets have no routing, such as [lindex $unrouted 0]"
}
if {[llength $faults]} {
  lappend failures "[llength $faults] trunk wires off $trunk_layers, such as [lindex $faults 0]"
  foreach fault $faults { puts $report "compliance: trunk wire off its layers: $fault" }
}

# Padding
# A listed cell is a scan flop or a cell with five or more signal pins. It is padded when
# the next cell on each side in its row, fillers and decaps aside, is at least a site away.
set site_width 0
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  break
}
set rows {}
set listed_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$inst isPlaced]} continue
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} continue
  if {![dict exists $listed_masters $name]} {
    set pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr pins }
    }
    dict set listed_masters $name [expr {$pins >= 5 || [string match SDFH* $name]}]
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [dict get $listed_masters $name] [$inst getName]]
}
set listed 0
set padded 0
set tight {}
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $cells $i] xlo xhi is_listed name
    if {!$is_listed} continue
    incr listed
    set left [expr {$i > 0 ? $xlo - [lindex $cells $i-1 1] : $site_width}]
    set right [expr {$i < $count - 1 ? [lindex $cells $i+1 0] - $xhi : $site_width}]
    if {$left >= $site_width && $right >= $site_width} {
      incr padded
    } else {
      set neighbour [lindex $cells [expr {$left < $site_width ? $i - 1 : $i + 1}] 3]
      lappend tight [format "%s (%.3f um left, %.3f um right, next to %s)" $name [um $left] [um $right] $neighbour]
    }
  }
}
say "compliance: listed cells $listed, padded $padded"
if {$listed == 0} {
  lappend failures "no listed cell found"
} elseif {$padded != $listed} {
  lappend failures "[expr {$listed - $padded}] listed cells without a site of padding each side"
  foreach example [lrange $tight 0 4] {
    lappend failures "  unpadded: $example"
  }
  foreach example $tight { puts $report "compliance: unpadded $example" }
}

# Reserved tracks
# Each declared track must take a minimum-width wire over the whole block. We measure the
# clearance from such a wire to every shape on the layer, in the DEF and in the level's LEF
# obstructions, and compare it with what the layer's spacing table asks for the wider of the
# two at their parallel run. LEF obstructions count at their drawn width, merged with any
# obstruction that touches them, since a chip router reads them so.
if {$::env(CHECK_RESERVED_LAYER) ne ""} {
  set layer_name $::env(CHECK_RESERVED_LAYER)
  set layer [$tech findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set declared [expr {[info exists ::env(CHECK_RESERVED_TRACKS)] ? $::env(CHECK_RESERVED_TRACKS) : ""}]
  if {[llength $declared] != 2 || ![string is double -strict [lindex $declared 0]] ||
      ![string is double -strict [lindex $declared 1]] || [lindex $declared 1] <= 0} {
    lappend failures "reserved tracks not declared as a first centre and a pitch in um (CHECK_RESERVED_TRACKS \"$declared\")"
    set declared {0 0}
  }
  lassign $declared first_um pitch_um
  set die [$block getDieArea]
  set wire_width [$layer getWidth]
  set half [expr {$wire_width / 2}]

  # Shapes are kept as {kind owner low high along_low along_high}, across and along the tracks.
  proc track_frame {kind owner xlo ylo xhi yhi} {
    if {$::vertical} { return [list $kind $owner $xlo $xhi $ylo $yhi] }
    return [list $kind $owner $ylo $yhi $xlo $xhi]
  }
  if {$vertical} {
    set die_low [$die xMin]; set die_high [$die xMax]; set run_low [$die yMin]; set run_high [$die yMax]
  } else {
    set die_low [$die yMin]; set die_high [$die yMax]; set run_low [$die xMin]; set run_high [$die xMax]
  }

  # declared tracks on the DEF grid
  set first [expr {$die_low + round($first_um * $dbu)}]
  set step [expr {round($pitch_um * $dbu)}]
  set grid {}
  foreach track_grid [$block getTrackGrids] {
    if {[$track_grid getTechLayer] eq $layer} {
      set grid [expr {$vertical ? [$track_grid getGridX] : [$track_grid getGridY]}]
    }
  }
  set on_grid [dict create]
  foreach position $grid { dict set on_grid $position 1 }
  set tracks {}
  set off_grid {}
  if {$step > 0} {
    for {set position $first} {$position + $half <= $die_high} {incr position $step} {
      lappend tracks $position
      if {![dict exists $on_grid $position]} { lappend off_grid [um $position] }
    }
  }
  if {![llength $grid]} {
    lappend failures "no track grid on $layer_name"
  } elseif {[llength $off_grid]} {
    lappend failures "[llength $off_grid] reserved $layer_name tracks are off the DEF's track grid, such as x = [lindex $off_grid 0] um"
  }

  # layout shapes
  set shapes {}
  foreach net [$block getNets] {
    set kind [expr {[$net getSigType] in {POWER GROUND} ? "power" : "signal"}]
    foreach shape [wire_shapes $net] {
      if {[lindex $shape 1] eq $layer_name} {
        lappend shapes [track_frame $kind [$net getName] {*}[lrange $shape 2 5]]
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} { set via [$sbox getBlockVia] }
          lassign [$sbox getViaXY] x y
          foreach box [via_boxes $via $x $y] {
            if {[lindex $box 0] eq $layer_name} { lappend shapes [track_frame $kind [$net getName] {*}[lrange $box 1 4]] }
          }
        } elseif {[$sbox getTechLayer] eq $layer} {
          lappend shapes [track_frame $kind [$net getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend shapes [track_frame pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set transform [$inst getTransform]
    set boxes [[$inst getMaster] getObstructions]
    foreach mterm [[$inst getMaster] getMTerms] {
      foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
    }
    foreach box $boxes {
      if {[$box getTechLayer] ne $layer} continue
      set placed [odb::Rect]
      $box getBox $placed
      $transform apply $placed
      lappend shapes [track_frame block [$inst getName] [$placed xMin] [$placed yMin] [$placed xMax] [$placed yMax]]
    }
  }
  set layout_count [llength $shapes]

  # LEF obstructions, in the die's frame
  set lef_rects {}
  if {$abstract eq ""} {
    lappend failures "no LEF of the level given (CHECK_ABSTRACT), so its $layer_name openings are not measured"
  } elseif {![file exists $abstract]} {
    lappend failures "$abstract is missing, so its $layer_name openings are not measured"
  } elseif {[set master [[ord::get_db] findMaster $level]] eq "NULL"} {
    lappend failures "$abstract has no macro $level"
  } elseif {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    lappend failures [format "%s is %.3f x %.3f um, the DEF's die %.3f x %.3f um" $abstract \
      [um [$master getWidth]] [um [$master getHeight]] [um [$die dx]] [um [$die dy]]]
  } else {
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne $layer} continue
      lappend lef_rects [track_frame lef obstruction [expr {[$box xMin] + [$die xMin]}] [expr {[$box yMin] + [$die yMin]}] \
        [expr {[$box xMax] + [$die xMin]}] [expr {[$box yMax] + [$die yMin]}]]
    }
    if {![llength $lef_rects]} { lappend failures "$abstract has no $layer_name obstruction" }
  }
  # merge touching obstructions for their width
  set clusters {}
  foreach rect [lsort -integer -index 2 $lef_rects] {
    lassign $rect kind owner low high along_low along_high
    set joined -1
    for {set index [expr {[llength $clusters] - 1}]} {$index >= 0} {incr index -1} {
      lassign [lindex $clusters $index 0] cluster_low cluster_high cluster_along_low cluster_along_high
      if {$cluster_high < $low} break
      if {$along_low <= $cluster_along_high && $along_high >= $cluster_along_low} { set joined $index; break }
    }
    if {$joined < 0} {
      lappend clusters [list [list $low $high $along_low $along_high] [list $rect]]
    } else {
      lassign [lindex $clusters $joined] extent members
      lassign $extent cluster_low cluster_high cluster_along_low cluster_along_high
      lset clusters $joined [list [list $cluster_low [expr {max($cluster_high, $high)}] \
        [expr {min($cluster_along_low, $along_low)}] [expr {max($cluster_along_high, $along_high)}]] \
        [concat $members [list $rect]]]
    }
  }
  foreach cluster $clusters {
    lassign $cluster extent members
    set across [expr {[lindex $extent 1] - [lindex $extent 0]}]
    foreach rect $members {
      set along [expr {[lindex $rect 5] - [lindex $rect 4]}]
      lappend shapes [concat $rect [expr {min($across, $along)}]]
    }
  }

  # clearance of a minimum-width wire on each track to each shape within reach
  set reach [expr {$half + [$layer findV55Spacing [expr {$die_high - $die_low}] [expr {$run_high - $run_low}]]}]
  array set worst {}
  if {![llength $tracks]} { set shapes {} }
  foreach shape $shapes {
    lassign $shape kind owner low high along_low along_high shape_width
    if {$shape_width eq ""} { set shape_width [expr {min($high - $low, $along_high - $along_low)}] }
    set run [expr {min($along_high, $run_high) - max($along_low, $run_low)}]
    if {$run <= 0} continue
    set ask [$layer findV55Spacing [expr {max($wire_width, $shape_width)}] $run]
    set from [expr {max(0, int(ceil(double($low - $reach - $first) / $step)))}]
    set to [expr {min([llength $tracks] - 1, int(floor(double($high + $reach - $first) / $step)))}]
    for {set index $from} {$index <= $to} {incr index} {
      set position [expr {$first + $index * $step}]
      if {$high <= $position - $half} {
        set clearance [expr {$position - $half - $high}]
      } elseif {$low >= $position + $half} {
        set clearance [expr {$low - $position - $half}]
      } else {
        set clearance [expr {max($low, $position - $half) - min($high, $position + $half)}]
      }
      set margin [expr {$clearance - $ask}]
      if {![info exists worst($kind,$index)] || $margin < [lindex $worst($kind,$index) 0]} {
        set worst($kind,$index) [list $margin $clearance $ask $owner $low $high]
      }
    }
  }

  say [format "compliance: %s tracks %d, pitch %.3f um; reserved x = %.3f + %.3fk um, %d tracks, probe %.3f um wide over the full %s" \
    $layer_name [llength $grid] [um [expr {[llength $grid] > 1 ? [lindex $grid 1] - [lindex $grid 0] : 0}]] \
    $first_um $pitch_um [llength $tracks] [um $wire_width] [expr {$vertical ? "height" : "width"}]]
  say "compliance: $layer_name shapes: $layout_count in the DEF, [llength $lef_rects] LEF obstructions"
  set short_tracks [dict create]
  foreach kind {signal power pin block lef} {
    set near 0
    set short 0
    set bottom {}
    foreach key [array names worst $kind,*] {
      set index [lindex [split $key ,] 1]
      lassign $worst($key) margin clearance ask owner low high
      incr near
      if {$margin < 0} {
        incr short
        dict lappend short_tracks $index $kind
        puts $report [format "compliance: short %s track x = %.3f um: %.3f um to %s %s at %.3f to %.3f um, %.3f um asked" \
          $layer_name [um [expr {$first + $index * $step}]] [um $clearance] $kind $owner [um $low] [um $high] [um $ask]]
      }
      if {$bottom eq "" || $margin < [lindex $bottom 0]} { set bottom [concat $worst($key) $index] }
    }
    if {$bottom eq ""} {
      say [format "compliance:   %-7s no shape within %.3f um of a reserved track" $kind [um $reach]]
      continue
    }
    lassign $bottom margin clearance ask owner low high index
    say [format "compliance:   %-7s %4d tracks within reach, %4d short; worst %.3f um where %.3f um is asked (x = %.3f um, %s)" \
      $kind $near $short [um $clearance] [um $ask] [um [expr {$first + $index * $step}]] $owner]
  }
  if {[dict size $short_tracks]} {
    set index [lindex [dict keys $short_tracks] 0]
    lappend failures [format "%d of %d reserved %s tracks are short of the spacing table, such as x = %.3f um (%s)" \
      [dict size $short_tracks] [llength $tracks] $layer_name [um [expr {$first + $index * $step}]] \
      [join [dict get $short_tracks $index] ", "]]
  } elseif {[llength $lef_rects] && [llength $tracks]} {
    say "compliance: reserved $layer_name tracks keep the table spacing to every shape and LEF obstruction"
  }
}

# Result
foreach failure $failures {
  say "compliance: FAIL $failure"
}
if {[llength $failures]} {
  say "compliance: FAIL ($level)"
  close $report
  exit 1
}
say "compliance: PASS ($level)"
close $report
