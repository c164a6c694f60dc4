# Port registers of the top, moved beside their pins after the first global placement

# A register that drives an output port, or takes its D from an input port, through buffers
# and inverters alone is a port register. Where the placer leaves one far from its pin, the
# wire between them eats the port's budget, while the register's other side has the whole
# cycle. Every port register is moved to the free sites nearest its pin and fixed for the
# timing-driven placement, which then builds the long wire on its inner side. Those that
# the first placement left over 20 um from the pin are counted apart, as "far".
# A register whose other side is a shard pin stays, because the shard's own pin timing
# bounds that side too.
set port_register_reach 20.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] eq "CLK" && [$master findMTerm D] ne "NULL"} { return 1 }
  }
  return 0
}

proc single_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

# Register at the end of a chain of repeaters from a net's driver
proc driving_register {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {[is_register $inst]} { return $inst }
    if {![is_repeater $inst]} { return NULL }
    set net [[single_input $inst] getNet]
  }
  return NULL
}

# Registers whose D is reached from a net through repeaters alone
proc loaded_registers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      } elseif {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    }
  }
  return $found
}

# Does the other side of a register reach a hardened block through repeaters?
proc touches_block {inst side} {
  set pending {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {($side eq "output" && [$iterm isOutputSignal]) || ($side eq "input" && $name eq "D")} {
      if {[$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
    }
  }
  for {set step 0} {$step < 64 && [llength $pending]} {incr step} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other eq $inst} continue
      if {[[$other getMaster] isBlock] && ![string match fake* [[$other getMaster] getName]]} { return 1 }
      if {[is_repeater $other]} {
        set towards [expr {$side eq "output" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        if {!$towards} continue
        foreach next [$other getITerms] {
          set onward [expr {$side eq "output" ? [$next isOutputSignal] : [$next isInputSignal]}]
          if {$onward && [$next getNet] ne "NULL"} { lappend pending [$next getNet] }
        }
      }
    }
  }
  return 0
}

# Query
set movers {}
set counts {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
  if {[$bterm getName] in $clock_ports} continue
  lassign [centre_of [$bterm getBBox]] pin_x pin_y
  if {[$bterm getIoType] eq "OUTPUT"} {
    set registers [driving_register $net]
    set inner input
  } else {
    set registers [loaded_registers $net]
    set inner output
  }
  set bus [regsub {\[\d+\]$} [$bterm getName] {}]
  foreach inst [lsearch -all -inline -not $registers NULL] {
    lassign [centre_of [$inst getBBox]] x y
    if {[touches_block $inst $inner]} {
      dict incr counts "$bus (left, shard side)"
      continue
    }
    if {[dict exists $movers $inst]} continue
    dict set movers $inst [list $pin_x $pin_y]
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    dict incr counts $bus
    if {$distance > $port_register_reach} { dict incr counts "$bus (far)" }
  }
}
dict for {bus count} $counts {
  puts [format "port registers: %-30s %4d" $bus $count]
}

# Free sites beside the pins
# Each register takes the free stretch of row nearest its pin, with one site of padding on
# either side as pad_listed_cells gives scan flops. Fixed cells (taps) and the registers
# already moved are kept clear of.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [expr {[$box yMin] / $row_height}] $row
  dict set taken [$row getName] {}
}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set index [expr {[$box yMin] / $row_height}]} {$index * $row_height < [$box yMax]} {incr index} {
    if {![dict exists $rows_at $index]} continue
    foreach row [dict get $rows_at $index] {
      dict lappend taken [$row getName] [list [$box xMin] [$box xMax]]
    }
  }
}

proc free_spot {row need pin_x} {
  set box [$row getBBox]
  set step [$row getSpacing]
  set origin [lindex [$row getOrigin] 0]
  set best {}
  set start [$box xMin]
  foreach span [concat [lsort -integer -index 0 [dict get $::taken [$row getName]]] [list [list [$box xMax] [$box xMax]]]] {
    lassign $span low high
    set wanted [expr {max($start, min($pin_x - $need / 2, $low - $need))}]
    set x [expr {$origin + int(ceil(double($wanted - $origin) / $step)) * $step}]
    if {$x + $need <= $low} {
      set gap [expr {abs($x + $need / 2 - $pin_x)}]
      if {$best eq "" || $gap < [lindex $best 1]} { set best [list $x $gap] }
    }
    set start [expr {max($start, $high)}]
  }
  return $best
}

set moved 0
set total 0.0
foreach {inst pin} [lsort -stride 2 -integer -index {1 1} $movers] {
  lassign $pin pin_x pin_y
  set master [$inst getMaster]
  set site [[lindex [$block getRows] 0] getSite]
  set pad [$site getWidth]
  set need [expr {[$master getWidth] + 2 * $pad}]
  set home [expr {$pin_y / $row_height}]
  set choice {}
  for {set offset 0} {$offset < 400} {incr offset} {
    if {$choice ne "" && $offset * $row_height > [lindex $choice 0]} break
    foreach index [lsort -unique [list [expr {$home - $offset}] [expr {$home + $offset}]]] {
      if {![dict exists $rows_at $index]} continue
      foreach row [dict get $rows_at $index] {
        set spot [free_spot $row $need $pin_x]
        if {$spot eq ""} continue
        lassign $spot x gap
        set cost [expr {$gap + abs($index * $row_height + $row_height / 2 - $pin_y)}]
        if {$choice eq "" || $cost < [lindex $choice 0]} { set choice [list $cost $row $x] }
      }
    }
  }
  if {$choice eq ""} { error "port registers: no free site for [$inst getName]" }
  lassign $choice cost row x
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$x + $pad}] [lindex [$row getOrigin] 1]
  $inst setPlacementStatus FIRM
  dict lappend taken [$row getName] [list $x [expr {$x + $need}]]
  set total [expr {$total + double($cost) / $dbu}]
  incr moved
}
if {$moved} {
  puts [format "port registers: %d moved beside their pins, %.1f um from them on average" $moved [expr {$total / $moved}]]
}
set port_registers [dict keys $movers]
