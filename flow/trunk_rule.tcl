# Clock trunk rule, read by the layout stages and by the compliance report
#
# A clock net is trunk when none of its loads is a register or SRAM clock pin: it feeds only
# buffers, inverters, clock gates or, at the top, a shard's clock pin. The nets that reach a
# register are the leaf level. Wire of a trunk net off the trunk's layers counts as pin
# access when it lies within 0.5 um of a cell on that net, else as a fault.

# Routing layers from the lowest to the highest of a range such as M6-M7
proc layer_range {range} {
  set tech [[ord::get_db] getTech]
  lassign [split $range -] low high
  set low [[$tech findLayer $low] getRoutingLevel]
  set high [[$tech findLayer $high] getRoutingLevel]
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set level [$layer getRoutingLevel]
    if {$level >= $low && $level <= $high} { lappend layers [$layer getName] }
  }
  return $layers
}

# Trunk nets and the number of leaf-level nets, from the given clock ports
proc clock_net_levels {ports} {
  set block [ord::get_db_block]
  set pending {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend pending [$bterm getNet] }
  }
  set seen {}
  set trunk {}
  set leaves 0
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      } elseif {![$inst isBlock] || [string match fake* $master]} {
        incr sinks
      }
    }
    if {$sinks} { incr leaves } else { lappend trunk $net }
  }
  list $trunk $leaves
}

# Wire of a trunk net as {layer length class}, class trunk, access or fault
proc trunk_wire_classes {net trunk_layers} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set reach [expr {round(0.5 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set cells [lmap iterm [$net getITerms] { [$iterm getInst] getBBox }]
  set classes {}
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia] || [$shape getLength] == 0} continue
    set layer [[$shape getTechLayer] getName]
    if {$layer in $trunk_layers} {
      lappend classes [list $layer [$shape getLength] trunk]
      continue
    }
    set class fault
    foreach box $cells {
      if {[$shape xMin] >= [$box xMin] - $reach && [$shape xMax] <= [$box xMax] + $reach &&
          [$shape yMin] >= [$box yMin] - $reach && [$shape yMax] <= [$box yMax] + $reach} {
        set class access
        break
      }
    }
    lappend classes [list $layer [$shape getLength] $class]
  }
  return $classes
}

# Trunk wires off the trunk's layers, as "net length on layer"
proc trunk_wire_faults {trunk trunk_layers} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set faults {}
  foreach net $trunk {
    foreach item [trunk_wire_classes $net $trunk_layers] {
      lassign $item layer length class
      if {$class eq "fault"} {
        lappend faults [format "%s %.2f um on %s" [$net getName] [expr {double($length) / $dbu}] $layer]
      }
    }
  }
  return $faults
}

# Trunk pins kept apart
# Where a trunk net joins a driver and one load that stand within a gcell or two, the router
# joins their pin accesses on the layers below the trunk's: 0.5 um of M4 between the top's
# drain output gate and the first buffer of its tree (run r32). The load, or else the driver,
# if the caller lets it move, goes this far from the other along x before the route, so that
# the route must climb to the trunk's layers. Nets with several loads are left to the route,
# which the stages' own test then checks.
proc space_trunk_pins {trunk distance movable} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round($distance * $dbu)}]
  set core [$block getCoreArea]
  set moved 0
  foreach net $trunk {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq "" || [llength $loads] != 1} continue
    foreach load $loads {
      set driver_box [$driver getBBox]
      set load_box [$load getBBox]
      set dx [expr {([$load_box xMin] + [$load_box xMax] - [$driver_box xMin] - [$driver_box xMax]) / 2}]
      set dy [expr {([$load_box yMin] + [$load_box yMax] - [$driver_box yMin] - [$driver_box yMax]) / 2}]
      if {abs($dx) >= $step || abs($dy) >= $step} continue
      if {[{*}$movable [$load getInst]]} {
        set cell [$load getInst]
        set sign [expr {$dx >= 0 ? 1 : -1}]
      } elseif {[{*}$movable [$driver getInst]]} {
        set cell [$driver getInst]
        set sign [expr {$dx >= 0 ? -1 : 1}]
      } else {
        puts "trunk rule: [$net getName] has its pins [expr {double(abs($dx)) / $dbu}] um apart and no cell to move"
        continue
      }
      lassign [$cell getLocation] x y
      set shift [expr {$sign * ($step - abs($dx))}]
      set width [[$cell getMaster] getWidth]
      if {$x + $shift < [$core xMin] || $x + $shift + $width > [$core xMax]} {
        set shift [expr {-$sign * ($step + abs($dx))}]
      }
      $cell setLocation [expr {$x + $shift}] $y
      puts [format "trunk rule: %s moved %.2f um from %s on %s" [$cell getName] [expr {double($shift) / $dbu}] \
        [expr {$cell eq [$load getInst] ? [[$driver getInst] getName] : [[$load getInst] getName]}] [$net getName]]
      incr moved
    }
  }
  return $moved
}
