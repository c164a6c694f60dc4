# Targets of a level that sign-off does not measure: Vt mix, starting utilization, outline
# and channels, each from the DEF of the stage it belongs to

set platform $::env(PLATFORM_DIR)
set level $::env(CHECK_LEVEL)
set targets $::env(CHECK_TARGETS)
set failures {}

proc say {line} {
  puts $line
  puts $::report $line
}
set report [open $::env(CHECK_REPORT) w]
say "targets: $level, $::env(CHECK_DEF)"

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# Standard cells with a function; taps, fillers and decaps have no signal pin
proc logic_cell {master} {
  if {[$master getType] ne "CORE"} { return 0 }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { return 1 }
  }
  return 0
}

# Vt mix
if {"vt" in $targets} {
  set cells 0
  set by_vt {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![logic_cell $master]} continue
    incr cells
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      lappend failures "cell [$inst getName] of [$master getName] has no Vt suffix"
      continue
    }
    dict incr by_vt $vt
  }
  if {$cells == 0} {
    lappend failures "no standard cell"
  } else {
    foreach vt {L R SL} {
      set count [expr {[dict exists $by_vt $vt] ? [dict get $by_vt $vt] : 0}]
      say [format "targets:   %-4s %6d cells %5.1f%%" ${vt}VT $count [expr {100.0 * $count / $cells}]]
    }
    set share [expr {100.0 * ([dict exists $by_vt SL] ? [dict get $by_vt SL] : 0) / $cells}]
    say [format "targets: SLVT share %.1f%% of %d cells (limit %s%%)" $share $cells $::env(CHECK_SLVT_LIMIT)]
    if {$share > $::env(CHECK_SLVT_LIMIT)} {
      lappend failures [format "SLVT share %.1f%% over %s%%" $share $::env(CHECK_SLVT_LIMIT)]
    }
  }
}

# Starting utilization
# Cells and macros over the core after scan insertion, before padding, taps, the tree and
# repair, so the DEF must be the scan swap stage's; taps are left out.
if {"utilization" in $targets} {
  set area 0.0
  set flops 0
  set scan_flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isBlock] && ![logic_cell $master]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {[regexp {^(DFF|SDF)} [$master getName]]} { incr flops }
    if {[string match SDF* [$master getName]]} { incr scan_flops }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set utilization [expr {100.0 * $area / $core_area}]
  set target $::env(CHECK_UTILIZATION)
  say [format "targets: starting utilization %.2f%% (target %s%% within 0.5), %.1f um2 over a core of %.1f um2" \
    $utilization $target [expr {$area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]
  say "targets:   $scan_flops of $flops flops are scan flops"
  if {abs($utilization - $target) > 0.5} {
    lappend failures [format "starting utilization %.2f%% against %s%%" $utilization $target]
  }
  if {$scan_flops == 0} {
    lappend failures "no scan flop, so the DEF is not from after scan insertion"
  }
}

# Outline
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
if {"square" in $targets} {
  set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  say [format "targets: outline %.3f x %.3f um, square within a row (%.3f um)" $width $height $row_height]
  if {abs($width - $height) > $row_height} {
    lappend failures [format "outline %.3f x %.3f um is not square" $width $height]
  }
}
if {"aspect" in $targets} {
  set ratio [expr {$height / $width}]
  say [format "targets: outline %.3f x %.3f um, west edge to south edge %.4f (target 1.5 within 0.005)" $width $height $ratio]
  if {abs($ratio - 1.5) > 0.005} {
    lappend failures [format "outline ratio %.4f, not 3:2 with the west edge long" $ratio]
  }
}

# Channels between shards
# The shards stand in a 2x2 cluster. The channel between the columns and the one between
# the rows are measured where the shards face each other, and must hold no cell.
if {"channels" in $targets} {
  set shards {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock] && [[$inst getMaster] getName] eq $::env(CHECK_BLOCK)} {
      lappend shards [$inst getBBox]
    }
  }
  if {[llength $shards] != 4} {
    lappend failures "[llength $shards] instances of $::env(CHECK_BLOCK), not four"
  } else {
    set by_y [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $shards]
    set south [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} [lrange $by_y 0 1]]
    set north [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} [lrange $by_y 2 3]]
    set channels [list \
      "between the columns, north" [lindex $north 0] [lindex $north 1] x \
      "between the columns, south" [lindex $south 0] [lindex $south 1] x \
      "between the rows, west" [lindex $south 0] [lindex $north 0] y \
      "between the rows, east" [lindex $south 1] [lindex $north 1] y]
    foreach {name low high axis} $channels {
      if {$axis eq "x"} {
        set gap [um [expr {[$high xMin] - [$low xMax]}]]
        set box [list [$low xMax] [expr {max([$low yMin], [$high yMin])}] [$high xMin] [expr {min([$low yMax], [$high yMax])}]]
      } else {
        set gap [um [expr {[$high yMin] - [$low yMax]}]]
        set box [list [expr {max([$low xMin], [$high xMin])}] [$low yMax] [expr {min([$low xMax], [$high xMax])}] [$high yMin]]
      }
      lassign $box x0 y0 x1 y1
      set inside 0
      foreach inst [$block getInsts] {
        if {[$inst isBlock] || ![$inst isPlaced]} continue
        set cell [$inst getBBox]
        if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} { incr inside }
      }
      say [format "targets: channel %s %.3f um (limit %s), %d cells in it" $name $gap $::env(CHECK_CHANNEL_LIMIT) $inside]
      if {$gap <= 0 || $gap > $::env(CHECK_CHANNEL_LIMIT)} {
        lappend failures [format "channel %s is %.3f um" $name $gap]
      }
      if {$inside} {
        lappend failures "channel $name holds $inside cells"
      }
    }
  }
}

# Result
foreach failure $failures {
  say "targets: FAIL $failure"
}
if {[llength $failures]} {
  say "targets: FAIL ($level)"
  close $report
  exit 1
}
say "targets: PASS ($level)"
close $report
