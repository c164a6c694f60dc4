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
# A clock net is trunk when none of its loads is a register or SRAM clock pin: it feeds only
# buffers, inverters, clock gates or, at the top, a shard's clock pin. The nets that reach a
# register are the leaf level. Wire of a trunk net on another layer counts as pin access
# when it lies within 0.5 um of a cell on that net, else as a fault.
set trunk_layers $::env(CHECK_TRUNK_LAYERS)
set access [expr {round(0.5 * $dbu)}]
set tree_cell {^(BUF|HB|INV|CKINV|ICG)}
set trunk {}
set leaf_count 0
set pending {}
foreach clock $::env(CHECK_CLOCKS) {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend failures "no clock port $clock"
    continue
  }
  lappend pending [$bterm getNet]
}
set seen {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp $tree_cell $master] && $pin in {A CLK}} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    } elseif {![$inst isBlock] || [string match fake* $master]} {
      incr sinks
    }
  }
  if {$sinks} { incr leaf_count } else { lappend trunk $net }
}
say "compliance: clock nets from $::env(CHECK_CLOCKS): [llength $trunk] trunk, $leaf_count leaf level"

set by_layer {}
set unrouted {}
set faults {}
foreach net $trunk {
  set shapes [wire_shapes $net]
  if {![llength $shapes]} {
    lappend unrouted [$net getName]
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] { lappend cells [[$iterm getInst] getBBox] }
  foreach shape $shapes {
    lassign $shape kind layer xlo ylo xhi yhi length
    if {$kind ne "wire" || $length == 0} continue
    if {$layer in $trunk_layers} {
      dict set by_layer $layer [expr {[expr {[dict exists $by_layer $layer] ? [dict get $by_layer $layer] : 0}] + $length}]
      continue
    }
    set near 0
    foreach box $cells {
      if {$xlo >= [$box xMin] - $access && $xhi <= [$box xMax] + $access &&
          $ylo >= [$box yMin] - $access && $yhi <= [$box yMax] + $access} { set near 1; break }
    }
    set key [expr {$near ? "$layer access" : $layer}]
    dict set by_layer $key [expr {[expr {[dict exists $by_layer $key] ? [dict get $by_layer $key] : 0}] + $length}]
    if {!$near} { lappend faults [format "%s %.2f um on %s" [$net getName] [um $length] $layer] }
  }
}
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
# Every fourth track of the layer stays empty across the block. The tracks are those of the
# DEF's grid in the layer's direction, and the empty quarter is whichever has no shape.
if {$::env(CHECK_RESERVED_LAYER) ne ""} {
  set layer_name $::env(CHECK_RESERVED_LAYER)
  set layer [$tech findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set tracks {}
  foreach grid [$block getTrackGrids] {
    if {[$grid getTechLayer] eq $layer} {
      set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    }
  }
  if {[llength $tracks] < 4} {
    lappend failures "no track grid on $layer_name"
  } else {
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    set half [expr {[$layer getWidth] / 2}]

    set shapes {}
    foreach net [$block getNets] {
      foreach shape [wire_shapes $net] {
        if {[lindex $shape 1] eq $layer_name} { lappend shapes [list [$net getName] {*}[lrange $shape 2 5]] }
      }
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia]} {
            set via [$sbox getTechVia]
            if {$via eq "NULL"} { set via [$sbox getBlockVia] }
            lassign [$sbox getViaXY] x y
            foreach box [via_boxes $via $x $y] {
              if {[lindex $box 0] eq $layer_name} { lappend shapes [list [$net getName] {*}[lrange $box 1 4]] }
            }
          } elseif {[$sbox getTechLayer] eq $layer} {
            lappend shapes [list [$net getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          }
        }
      }
    }
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] eq $layer} {
            lappend shapes [list "pin [$bterm getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
        lappend shapes [list "cell [$inst getName]" [$placed xMin] [$placed yMin] [$placed xMax] [$placed yMax]]
      }
    }

    set hits {0 0 0 0}
    set first {{} {} {} {}}
    foreach shape $shapes {
      lassign $shape owner xlo ylo xhi yhi
      set low [expr {$vertical ? $xlo : $ylo}]
      set high [expr {$vertical ? $xhi : $yhi}]
      set from [expr {int(ceil(double($low - $half - $origin) / $pitch))}]
      set to [expr {int(floor(double($high + $half - $origin) / $pitch))}]
      for {set index [expr {max($from, 0)}]} {$index <= $to && $index < [llength $tracks]} {incr index} {
        set position [expr {$origin + $index * $pitch}]
        if {$position - $half >= $high || $position + $half <= $low} continue
        set phase [expr {$index % 4}]
        lset hits $phase [expr {[lindex $hits $phase] + 1}]
        if {[lindex $first $phase] eq ""} {
          lset first $phase [format "%s at %.3f um" $owner [um $position]]
        }
      }
    }
    set routed 0
    foreach net [$block getNets] { if {[$net getWire] ne "NULL"} { incr routed } }
    say "compliance: $layer_name tracks [llength $tracks], pitch [um $pitch] um, [llength $shapes] shapes, $routed signal nets routed"
    set clean -1
    foreach phase {0 1 2 3} {
      say [format "compliance:   tracks %d + 4k (first at %.3f um): %d shapes%s" $phase \
        [um [expr {$origin + $phase * $pitch}]] [lindex $hits $phase] \
        [expr {[lindex $hits $phase] ? ", such as [lindex $first $phase]" : ""}]]
      if {[lindex $hits $phase] == 0 && $clean < 0} { set clean $phase }
    }
    if {$clean < 0} {
      lappend failures "no quarter of the $layer_name tracks is empty; the fewest shapes on one is [tcl::mathfunc::min {*}$hits]"
    } else {
      say "compliance: reserved $layer_name tracks $clean + 4k hold no shape"
    }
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
