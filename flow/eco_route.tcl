# Metal-only ECO: the touched nets routed on the lower layers, every other wire held

set started [clock milliseconds]

# No timing is done here, so no libraries are read.
set stage_corners {}
source [file dirname [info script]]/setup.tcl

read_lef [technology_lef]
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $srams {
  read_lef $platform/lef/$macro.lef
}
foreach block_name $blocks {
  read_lef $::env(FLOW_BLOCK_VIEWS)/$block_name.lef
}
read_def $::env(ECO_DEF_IN)
set block [ord::get_db_block]

# Touched nets
# The list holds DEF names. The database may hold a name without its escapes.
set touched {}
set unknown {}
set source [open $::env(ECO_NETS)]
foreach line [split [read $source] \n] {
  set name [string trim $line]
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
  if {$net eq "NULL"} {
    lappend unknown $name
  } else {
    dict set touched [$net getName] $net
  }
}
close $source
if {[llength $unknown]} {
  error "eco_route: [llength $unknown] nets not in the design: [join $unknown]"
}
if {![dict size $touched]} {
  error "eco_route: no nets in $::env(ECO_NETS)"
}
foreach net [dict values $touched] {
  if {[$net isSpecial]} { error "eco_route: [$net getName] is a special net" }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    puts "eco_route: [$net getName] came with wiring, which is dropped"
    odb::dbWire_destroy $wire
  }
}

# Held nets
# The router moves routed neighbours and clock trunks to make way, whatever their wire type
# or dont_touch. Special wires it leaves alone, so every other net becomes special and its
# wiring special wiring of exactly the same shapes. This copy of the design serves only the
# router: the output DEF is the patched one with the new wiring spliced in.
set held_shapes 0
set held {}
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special_wire $via $x $y NONE
      } else {
        odb::dbSBox_create $special_wire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held $net
}
puts "eco_route: [llength $held] nets held, $held_shapes shapes as special wiring"

# Every special wire's boxes, to see that the router left them in place
proc special_wiring {} {
  set wiring {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    set boxes {}
    foreach special_wire [$net getSWires] {
      foreach box [$special_wire getWires] {
        lappend boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    lappend wiring [$net getName] $boxes
  }
  return $wiring
}
set held_before [special_wiring]
set cells_before [llength [$block getInsts]]

# Route
set top_layer [expr {[info exists ::env(ECO_TOP_LAYER)] ? $::env(ECO_TOP_LAYER) : "M4"}]
set drc_report $build/reports/eco_route.drc.rpt
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
global_route -congestion_report_file $build/reports/eco_route.congestion.rpt
# Antennas are cured with bridges alone, since a diode would be a new cell.
detailed_route -output_drc $drc_report -bottom_routing_layer M1 -top_routing_layer $top_layer \
  -no_timing -bridge_antennas

# Results
set failures {}
if {[llength [$block getInsts]] != $cells_before} {
  lappend failures "the router changed the cells ($cells_before before, [llength [$block getInsts]] after)"
}
if {[special_wiring] ne $held_before} {
  lappend failures "the router changed held wiring"
}

set drc_count 0
if {![file exists $drc_report]} {
  lappend failures "the router wrote no DRC report"
} else {
  set report [open $drc_report]
  set text [read $report]
  close $report
  set drc_count [regexp -all -line {^\s*violation type} $text]
  if {$drc_count} {
    puts [join [lrange [split $text \n] 0 19] \n]
    lappend failures "$drc_count DRC violations left (see $drc_report)"
  } elseif {[string trim $text] ne ""} {
    lappend failures "the DRC report is not understood (see $drc_report)"
  }
}

set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set wire_length 0
set via_count 0
set layers_used {}
foreach net [dict values $touched] {
  set name [$net getName]
  set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {$terminals > 1} { lappend failures "$name is not routed" }
    continue
  }
  set wire_length [expr {$wire_length + [$wire getLength]}]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      incr via_count
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
      dict set layers_used [$layer getName] 1
    }
    if {[$layer getRoutingLevel] > $top_level} {
      lappend failures "$name has wire on [$layer getName], above $top_layer"
    }
  }
  if {[check_antennas -net $name]} {
    lappend failures "$name breaks the antenna rules"
  }
}
set wiring_faults [count_wiring_faults]
if {$wiring_faults} {
  lappend failures "$wiring_faults opens or dead ends in the routed nets"
}

set microns [$block getDbUnitsPerMicron]
puts "eco_route: [dict size $touched] touched nets, [format %.2f [expr {double($wire_length) / $microns}]] um,\
  $via_count vias, layers [lsort [dict keys $layers_used]] (top $top_layer), $drc_count DRC violations"
if {[llength $failures]} {
  foreach failure $failures { puts "eco_route: ERROR $failure" }
  error "eco_route: [llength $failures] failures, no output written"
}

# Splice into the patched DEF
# Held wiring goes before the DEF is written: the splice takes only the touched nets from it,
# and write_def refuses some of the converted shapes (ODB-0465, odd in both directions).
foreach net $held {
  $net destroySWires
}
set routed_def $build/eco_route.def
write_def $routed_def
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
if {[catch {exec $python $flow_dir/eco_splice.py $::env(ECO_DEF_IN) $::env(ECO_NETS) $::env(ECO_DEF_OUT) \
      --routed $routed_def >@ stdout 2>@ stderr}]} {
  file delete $::env(ECO_DEF_OUT)
  error "eco_route: splice or comparison failed, no output written"
}

puts "eco_route: done in [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s wall\
  with $::env(THREADS) threads"
