# Placed level against its floorplan and scan targets
#   CHECK_LEVEL=lli_shard CHECK_DEF=build/lli_shard/placed.def openroad -exit scripts/check_floorplan.tcl
# Exits with an error on the first run that finds a miss.

set level $::env(CHECK_LEVEL)
set def $::env(CHECK_DEF)
set build [file dirname $def]
set platform $::env(PLATFORM_DIR)
set failures {}
proc fail {text} { lappend ::failures $text }

# Targets
set target_utilization 0.52
set utilization_tolerance 0.01
set top_layer [dict get {lli_shard M6 lli_top M7} $level]
set chain_count [dict get {lli_shard 2 lli_top 9} $level]

# The flow's own settings, read as the stages read them
source flow/$level/settings.tcl
if {[lindex [split $signal_layers -] end] ne $top_layer || [lindex [split $clock_layers -] end] ne $top_layer} {
  fail "routing layers $signal_layers (clock $clock_layers) do not end at $top_layer"
}
set stitched [tcl::mathop::+ {*}[dict values $scan_chains]]
if {$stitched != $chain_count} {
  fail "the flow stitches $stitched chains, not $chain_count"
}

# Layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $srams {
  read_lef $platform/lef/$macro.lef
}
foreach macro $blocks {
  read_lef build/$macro/$macro.lef
}
read_def $def
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { expr {double($value) / $::dbu} }

set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} { lappend macros $inst }
}

# Starting utilization
# Cells and macros of the scan netlist before placement, as the floorplan stage saw them
# (taps and end caps left out), over the core.
if {$level eq "lli_shard"} {
  set area 0.0
  set stream [open $build/scan_swap.def]
  set in_components 0
  while {[gets $stream line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
      if {[string match TAPCELL* $master_name]} continue
      set master [$db findMaster $master_name]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  close $stream
  set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
  puts [format "utilization %.3f (cells and macros %.1f um2)" $utilization $area]
  if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    fail [format "starting utilization %.3f, target %.2f" $utilization $target_utilization]
  }
  if {abs([$core dx] - [$core dy]) > [[[lindex [$block getRows] 0] getSite] getHeight]} {
    fail "shard core is not square: [um [$core dx]] x [um [$core dy]]"
  }
}

# Keep-outs
# No row and no cell within the halo of a macro.
foreach macro $macros {
  set box [$macro getBBox]
  set halo [expr {round($macro_halo * $dbu) - 1}]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
      fail "row [$row getName] runs inside the keep-out of [$macro getName]"
      break
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} continue
    set cell_box [$inst getBBox]
    if {[$cell_box xMin] < $x1 && $x0 < [$cell_box xMax] && [$cell_box yMin] < $y1 && $y0 < [$cell_box yMax]} {
      fail "cell [$inst getName] lies inside the keep-out of [$macro getName]"
      break
    }
  }
}

# Pins on their edge, and no signal above the top layer
set top_routing_level [[[$db getTech] findLayer $top_layer] getRoutingLevel]
set west_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_routing_level} {
        fail "pin $name is above $top_layer"
      }
    }
  }
  if {$level eq "lli_shard"} {
    if {[$box yMin] != [$die yMin]} { fail "pin $name is not on the south edge" }
  } else {
    if {[$box xMin] != [$die xMin]} { fail "pin $name is not on the west edge" }
    lappend west_pins [list [$box yMin] $name]
  }
}
if {$level eq "lli_shard"} {
  set clock_box [[$block findBTerm core_clk] getBBox]
  set offset [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]
  if {$offset > $dbu} { fail "core_clk is [um $offset] um from the middle of the south edge" }
}

# West-edge order, north to south, by interface
if {$level eq "lli_top"} {
  set groups {register {cfg_* reg_clk reg_rst_n} lookup {req_rd_*} response {rsp_*}
    append_control {req_wr_valid req_wr_ready req_wr_addr* req_wr_last} append_data {req_wr_data*}
    drain {drain_*}}
  set previous -1
  set previous_group ""
  foreach entry [lsort -integer -decreasing -index 0 $west_pins] {
    lassign $entry y name
    set found -1
    set index 0
    foreach {group patterns} $groups {
      foreach pattern $patterns {
        if {[string match $pattern $name]} { set found $index }
      }
      incr index
    }
    if {$found < 0} continue
    if {$found < $previous} {
      fail "pin $name lies south of group [lindex $groups [expr {2 * $previous}]]"
    }
    set previous [expr {max($previous, $found)}]
  }
}

# Macro orientation
if {$level eq "lli_shard"} {
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  foreach macro $macros {
    set box [$macro getBBox]
    set west [expr {([$box xMin] + [$box xMax]) / 2 < $middle}]
    set want [expr {$west ? "MY" : "R0"}]
    if {[$macro getOrient] ne $want} {
      fail "[$macro getName] is [$macro getOrient], and its pins face the centre only as $want"
    }
    if {[[$macro getMaster] getName] eq "fakeram_256x64"} {
      if {($west && [$box xMin] != [$core xMin]) || (!$west && [$box xMax] != [$core xMax])} {
        fail "bank [$macro getName] is not against its edge"
      }
    } elseif {[$box yMin] - [$core yMin] > [$core dy] / 3} {
      fail "regfile [$macro getName] is not near the south edge"
    }
  }
} else {
  # The spine runs between the two shard rows.
  set shard_rows {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "lli_shard"} { lappend shard_rows [[$macro getBBox] yMin] }
  }
  set spine_y [expr {([tcl::mathfunc::min {*}$shard_rows] + [tcl::mathfunc::max {*}$shard_rows]) / 2.0 / $dbu}]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[[$macro getMaster] getName] eq "lli_shard"} {
      set want [expr {[$box yMin] > $spine_y * $dbu ? "R0" : "MX"}]
    } else {
      set want R0
      if {[$box yMin] - [$core yMin] > 2 * $dbu} { fail "page-buffer SRAM [$macro getName] is not on the south edge" }
    }
    if {[$macro getOrient] ne $want} {
      fail "[$macro getName] is [$macro getOrient], expected $want"
    }
  }
}

# Shard cluster: plain channels of at most 12 um, with no cells in them
if {$level eq "lli_top"} {
  set shard_boxes [lmap macro $macros {
    if {[[$macro getMaster] getName] ne "lli_shard"} continue
    $macro getBBox
  }]
  set xs [lsort -integer -unique [lmap box $shard_boxes { $box xMin }]]
  set ys [lsort -integer -unique [lmap box $shard_boxes { $box yMin }]]
  set side [[lindex $shard_boxes 0] getDX]
  set channel_x [expr {[lindex $xs 1] - [lindex $xs 0] - $side}]
  set channel_y [expr {[lindex $ys 1] - [lindex $ys 0] - [[lindex $shard_boxes 0] getDY]}]
  foreach channel [list $channel_x $channel_y] {
    if {$channel <= 0 || $channel > 12 * $dbu} { fail "shard channel of [um $channel] um" }
  }
  if {[$core xMax] - [lindex $xs 1] - $side > $dbu / 2 || [$core yMax] - [lindex $ys 1] - [[lindex $shard_boxes 0] getDY] > $dbu / 2} {
    fail "shard cluster is not in the north-east corner of the core"
  }
  set channels [list \
    [list [expr {[lindex $xs 0] + $side}] [lindex $ys 0] [lindex $xs 1] [$core yMax]] \
    [list [lindex $xs 0] [expr {[lindex $ys 0] + [[lindex $shard_boxes 0] getDY]}] [$core xMax] [lindex $ys 1]]]
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} continue
    set box [$inst getBBox]
    foreach channel $channels {
      lassign $channel x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        fail "cell [$inst getName] lies in a shard channel"
      }
    }
  }
}

# Scan chains, traced from each scan_in through buffers, flops and shard chains
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] { return [$bterm getName] }
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return [$inst getName]
    }
  }
  return ""
}
# Scan pins that a net reaches through buffers and inverters: SI pins, shard chain inputs
# and scan_out ports
proc scan_sinks {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([string match SDFH* $master] && $pin eq "SI") || ($master eq "lli_shard" && [string match scan_in* $pin])} {
        lappend found [list pin $iterm]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set clocks {}
  set last ""
  set ended ""
  while {$ended eq ""} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      set ended "branches to [llength $sinks] scan pins"
      break
    }
    lassign [lindex $sinks 0] kind sink
    if {$kind eq "port"} {
      if {[$sink getName] ne "scan_out\[$chain\]"} { set ended "ends at [$sink getName]" } else { set ended ok }
      break
    }
    set inst [$sink getInst]
    if {[[$inst getMaster] getName] eq "lli_shard"} {
      set net [[$inst findITerm [string map {scan_in scan_out} [[$sink getMTerm] getName]]] getNet]
      dict set clocks core_clk 1
      continue
    }
    incr flops
    dict set clocks [clock_root [$inst findITerm CLK]] 1
    set last [$inst getName]
    set net [[$inst findITerm QN] getNet]
  }
  if {$ended ne "ok"} { fail "chain $chain $ended after $flops flops" }
  if {[dict size $clocks] != 1} { fail "chain $chain runs on [dict size $clocks] clocks: [dict keys $clocks]" }
  if {[regexp {sync[^/.]*[./]first(\[|\$|_reg|$)} $last]} { fail "chain $chain ends on synchronizer stage $last" }
  dict lappend lengths [lindex [dict keys $clocks] 0] $flops
  puts "chain $chain: $flops flops, clock [dict keys $clocks], last $last"
}
# Chains of one clock are balanced. A chain through a shard counts only the level's own
# flops here, since the shard's chains are balanced at their own level.
dict for {clock counts} $lengths {
  if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
    fail "chains on $clock are not balanced: $counts"
  }
}

# Reserved M7 tracks at the top: every fourth track blocked across the die, and free of shapes
if {$level eq "lli_top"} {
  set m7 [[$db getTech] findLayer M7]
  set reserved {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      lappend reserved [list [$box xMin] [$box xMax]]
    }
  }
  set tracks [expr {[$die dx] / round(0.064 * $dbu)}]
  if {[llength $reserved] < $tracks / 4} {
    fail "[llength $reserved] reserved M7 tracks for $tracks tracks"
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne $m7} continue
        foreach span $reserved {
          if {[$wire xMin] < [lindex $span 1] && [lindex $span 0] < [$wire xMax]} {
            fail "[$net getName] strap at x [um [$wire xMin]] covers a reserved M7 track"
            break
          }
        }
      }
    }
  }
}

# Result
foreach failure $failures {
  puts "check_floorplan: FAIL $failure"
}
if {[llength $failures]} {
  error "check_floorplan: $level misses [llength $failures] targets"
}
puts "check_floorplan: $level meets its floorplan and scan targets"
