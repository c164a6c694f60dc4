# Session set-up shared by every stage

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
set flow_dir [file dirname [info script]]
set_thread_count $::env(THREADS)
file mkdir $build/reports

source $flow_dir/$level/settings.tcl

# Router and tree settings that OpenROAD has no command for come from the tool's own file.
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}

# Cell libraries, LVT first
# A stage that repairs hold sets stage_corners before it sources this file and then gets
# the slow and the fast corner in one session.
if {![info exists stage_corners]} { set stage_corners [list $corner] }
if {[llength $stage_corners] > 1} { define_corners {*}$stage_corners }
foreach library_corner $stage_corners {
  set corner_option [expr {[llength $stage_corners] > 1 ? [list -corner $library_corner] : {}}]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty {*}$corner_option \
        [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${library_corner}_nldm_*.lib*]] 0]
    }
  }

  # SRAMs have a typical view only, and each block its own view per corner
  foreach macro $srams {
    read_liberty {*}$corner_option $platform/lib/NLDM/$macro.lib
  }
  # The layout stages of a level above read a block's budget view at the corners it names.
  foreach block $blocks {
    set view $::env(FLOW_BLOCK_VIEWS)/${block}_$library_corner
    if {[info exists ::env(FLOW_BUDGET_CORNERS)] && $library_corner in $::env(FLOW_BUDGET_CORNERS)} {
      append view .budget
    }
    read_liberty {*}$corner_option $view.lib
  }
}

# Cells that repair and placement leave alone
# DFFHQx4 has no scan twin, and the fractional drives crowd the pins on M1 and M2.
set_dont_use {DFFHQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Clock source of a register, found through clock gates, buffers and inverters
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

# Technology LEF, as a run-time copy in the build folder
# The generated M1 to M2 via arrays of the rails end their M2 only 2 nm past the outer cut.
# A signal via on the next M2 track then breaks the corner spacing that the kit's deck asks
# between cuts without a 5 nm M2 end cap (V1.S.3), a rule that the router does not know.
# In the copy the arrays get an 8 nm end cap, so that the looser rules for capped cuts apply.
# The M7 to M8 rule asks no M7 enclosure, so an array would fill its M8 strap to 9 nm of the
# edge, and where the grid trims an M7 strap at that edge its last cut would have only 9 nm
# of M7 beyond it. The copy asks 11 nm along the strap, which the kit's rule V7.M7.EN.1 asks
# on two opposite sides of every V7, as the M6 to M7 rule already does.
proc technology_lef {} {
  set source [open $::platform/lef/asap7_tech_1x_201209.lef]
  set text [read $source]
  close $source
  set pattern {(VIARULE M2_M1 GENERATE DEFAULT\s+LAYER M1 ;\s+ENCLOSURE 0\.0 0\.0 ;\s+LAYER M2 ;\s+ENCLOSURE )0\.002}
  if {[regsub $pattern $text {\10.008} text] != 1} {
    error "technology_lef: the M2_M1 via rule is not as expected"
  }
  set pattern {(VIARULE M8_M7 GENERATE DEFAULT\s+LAYER M7 ;\s+ENCLOSURE 0\.0 )0\.0( ;)}
  if {[regsub $pattern $text {\10.011\2} text] != 1} {
    error "technology_lef: the M8_M7 via rule is not as expected"
  }
  set copy $::build/asap7_tech.lef
  set target [open $copy w]
  puts -nonewline $target $text
  close $target
  return $copy
}

proc write_checkpoint_files {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

proc read_flow_constraints {} {
  read_sdc $::flow_sdc
  source $::platform/setRC.tcl
}

# Setup repair
# A level may keep setup slack in hand (setup_margin, ps) for what its sign-off adds later,
# such as the coupling of the chip's wires over it.
proc repair_setup {} {
  set margin [expr {[info exists ::setup_margin] ? $::setup_margin : 0}]
  repair_timing -setup -repair_tns 100 -setup_margin $margin
}

# Wires on every track of a layer at a pitch from an offset (um), over the whole die, each a
# net of its own with a pin at its south end. The extraction grounds the coupling to a
# special net, and to a net whose metal reaches no pin, so the switching bound needs them as
# such nets. Returns their names, for remove_coupling_wire_nets.
proc coupling_wire_nets {layer pitch offset} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set half [expr {[$tech_layer getWidth] / 2}]
  set die [$block getDieArea]
  set step [expr {round($pitch * $dbu)}]
  set encoder [odb::dbWireEncoder]
  set names {}
  for {set x [expr {[$die xMin] + round($offset * $dbu)}]} {$x + $half <= [$die xMax]} {incr x $step} {
    set name coupling_fill_[llength $names]
    set net [odb::dbNet_create $block $name]
    set term [odb::dbBTerm_create $net $name]
    $term setIoType INPUT
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin $tech_layer [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [expr {[$die yMin] + 2 * $half}]
    $pin setPlacementStatus FIRM
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $tech_layer ROUTED
    $encoder addPoint $x [$die yMin]
    $encoder addBTerm $term
    $encoder addPoint $x [$die yMax]
    $encoder end
    lappend names $name
  }
  return $names
}

proc remove_coupling_wire_nets {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    foreach term [$net getBTerms] { odb::dbBTerm_destroy $term }
    odb::dbNet_destroy $net
  }
}

source $flow_dir/bounds.tcl

# Padding
# One site each side of every scan flop and of every cell with five or more signal pins. It
# is set by master, so that cells which repair adds or resizes later are padded too, and
# every stage that legalizes sets it again, since the setting does not stay in the database.
proc pad_listed_cells {} {
  set padded_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} continue
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
      }
      if {$signal_pins >= 5 || [string match SDFH* [$master getName]]} {
        lappend padded_masters [$master getName]
      }
    }
  }
  set_placement_padding -masters $padded_masters -left 1 -right 1
}

# Clock trunk
source $flow_dir/trunk_rule.tcl
proc clock_trunk_nets {} {
  lindex [clock_net_levels $::clock_ports] 0
}

# Nets that a hardened block drives
# A shard's output runs the spine to the logic column with no row for a repeater. On M2 a
# 180 um run from u_shard1 reached its load at 354 ps against 320, so a level may keep
# these nets on its thicker layers.
proc keep_block_output_layers {} {
  if {![info exists ::block_output_layers]} return
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      lappend nets [get_nets [string map {[ \\[ ] \\]} [[$iterm getNet] getName]]]
    }
  }
  puts "block outputs: [llength $nets] nets kept on $::block_output_layers"
  route_nets_on_layers $nets $::block_output_layers
}

proc keep_trunk_layers {} {
  set nets [lmap net [clock_trunk_nets] { get_nets -quiet [string map {[ \\[ ] \\]} [$net getName]] }]
  set nets [lsearch -all -inline -not $nets {}]
  puts "clock trunk: [llength $nets] nets kept on $::clock_layers"
  route_nets_on_layers $nets $::clock_layers
  if {[info exists ::matched_clock_nets]} {
    set matched [get_nets -quiet $::matched_clock_nets]
    puts "clock trunk: [llength $matched] nets routed to one length"
    route_nets_matched $matched $::matched_clock_tolerance
  }
}
