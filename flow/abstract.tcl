# Abstract of a routed level: LEF, and a timing view of one corner per session
# Timing views are written one corner a session, because a session with several corners
# gives the fast view the slow clock-to-output and hides hold misses at the level above.

source [file dirname [info script]]/setup.tcl
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $build/abstract.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $build/$level.spef

# Free intervals of a layer's obstruction in one band, as {x0 x1} pairs
proc free_intervals {low high openings} {
  set merged {}
  foreach opening [lsort -integer -index 0 $openings] {
    lassign $opening start end
    if {[llength $merged] && $start <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $end)}]
    } else {
      lappend merged [list $start $end]
    }
  }
  set free {}
  set position $low
  foreach interval $merged {
    lassign $interval start end
    if {$start > $position} { lappend free [list $position $start] }
    set position [expr {max($position, $end)}]
  }
  if {$position < $high} { lappend free [list $position $high] }
  return $free
}

# Die minus the openings, in bands along y, in LEF microns
proc obstruction_rects {die openings dbu} {
  lassign $die die_x0 die_y0 die_x1 die_y1
  set cuts [list $die_y0 $die_y1]
  foreach opening $openings {
    lappend cuts [lindex $opening 1] [lindex $opening 3]
  }
  set cuts [lsort -integer -unique $cuts]
  set rects {}
  for {set index 0} {$index < [llength $cuts] - 1} {incr index} {
    set y0 [lindex $cuts $index]
    set y1 [lindex $cuts [expr {$index + 1}]]
    set spans {}
    foreach opening $openings {
      lassign $opening x0 oy0 x1 oy1
      if {$oy0 <= $y0 && $oy1 >= $y1} { lappend spans [list $x0 $x1] }
    }
    foreach interval [free_intervals $die_x0 $die_x1 $spans] {
      lassign $interval x0 x1
      lappend rects [format "%g %g %g %g" [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
        [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
    }
  }
  return $rects
}

# x spans of a via's shapes on one layer, for the via placed at x
proc via_spans {via x layer} {
  set spans {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} { lappend spans [list [expr {[$box xMin] + $x}] [expr {[$box xMax] + $x}]] }
  }
  return $spans
}

# LEF
# The abstract closes every layer the level draws on over the whole outline, and then
# opens the reserved M7 tracks again over the whole height, because the chip may route on
# them. Pins stay under the obstruction of their layer: the router reaches them along the
# layer from the edge, while channels cut to the pins drew vias from M6 into them that
# shorted to the shard's own M6.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.bloated.lef

  set tech [[ord::get_db] getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set block [ord::get_db_block]
  set die_box [$block getDieArea]
  set die [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]
  lassign $die die_x0 die_y0 die_x1 die_y1
  array set openings {}

  # reserved tracks
  # A chip router may space a wire on a reserved track to each obstruction at the
  # obstruction's drawn width, and the table asks 0.072 um next to anything wider than
  # 0.033 um. So the opening is one minimum spacing wide on each side of the track, and the
  # obstruction beyond it begins with a strip of minimum width over the neighbouring track.
  # A sliver keeps that strip apart from the rest, which starts at the wide spacing.
  set m7 [$tech findLayer M7]
  set min_width [$m7 getWidth]
  set min_spacing [$m7 getSpacing]
  set wide_spacing [$m7 findV55Spacing [$die_box dx] [$die_box dy]]
  set strip_end [expr {$min_spacing + $min_width}]
  set reserved_tracks 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    lappend openings(M7) [list [expr {[$box xMin] - $min_spacing}] $die_y0 [expr {[$box xMax] + $min_spacing}] $die_y1]
    if {$wide_spacing > $strip_end} {
      lappend openings(M7) [list [expr {[$box xMin] - $wide_spacing}] $die_y0 [expr {[$box xMin] - $strip_end}] $die_y1]
      lappend openings(M7) [list [expr {[$box xMax] + $strip_end}] $die_y0 [expr {[$box xMax] + $wide_spacing}] $die_y1]
    }
    incr reserved_tracks
  }

  # The openings must hold none of the level's own M7 shapes.
  if {$reserved_tracks} {
    set covered [free_intervals $die_x0 $die_x1 [lmap opening $openings(M7) { list [lindex $opening 0] [lindex $opening 2] }]]
    set open_spans {}
    set position $die_x0
    foreach span $covered {
      if {[lindex $span 0] > $position} { lappend open_spans [list $position [lindex $span 0]] }
      set position [lindex $span 1]
    }
    if {$position < $die_x1} { lappend open_spans [list $position $die_x1] }
    set m7_shapes {}
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        set shape [odb::dbShape]
        while {[$iterator next $shape]} {
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            foreach span [via_spans $via [lindex [$shape getViaXY] 0] $m7] {
              lappend m7_shapes [list [$net getName] {*}$span]
            }
          } elseif {[$shape getTechLayer] eq $m7} {
            lappend m7_shapes [list [$net getName] [$shape xMin] [$shape xMax]]
          }
        }
      }
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia]} {
            set via [$sbox getTechVia]
            if {$via eq "NULL"} { set via [$sbox getBlockVia] }
            foreach span [via_spans $via [lindex [$sbox getViaXY] 0] $m7] {
              lappend m7_shapes [list [$net getName] {*}$span]
            }
          } elseif {[$sbox getTechLayer] eq $m7} {
            lappend m7_shapes [list [$net getName] [$sbox xMin] [$sbox xMax]]
          }
        }
      }
    }
    set starts [lmap span $open_spans { lindex $span 0 }]
    foreach shape $m7_shapes {
      lassign $shape name x0 x1
      set index [lsearch -integer -sorted -bisect $starts [expr {$x1 - 1}]]
      if {$index >= 0 && [lindex $open_spans $index 1] > $x0} {
        error [format "abstract: M7 shape of %s at x %.3f to %.3f um lies in an opening of the LEF" \
          $name [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}]]
      }
    }
  }

  # rewrite the obstruction section
  set input [open $build/$level.bloated.lef]
  set lines [split [string trimright [read $input] "\n"] "\n"]
  close $input
  file delete $build/$level.bloated.lef
  set output [open $build/$level.lef w]
  set in_obstruction 0
  set layer ""
  set rewritten {}
  foreach line $lines {
    if {[regexp {^\s+OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s+END\s*$} $line]} {
      set in_obstruction 0
      set layer ""
    } elseif {$in_obstruction && [regexp {^\s+LAYER (\S+) ;} $line -> name]} {
      set layer $name
    }
    if {$layer ne "" && [info exists openings($layer)] && [regexp {^\s+RECT } $line]} {
      if {$layer ni $rewritten} {
        foreach rect [obstruction_rects $die $openings($layer) $dbu] {
          puts $output "     RECT  $rect ;"
        }
        lappend rewritten $layer
      }
      continue
    }
    puts $output $line
  }
  close $output
  puts "abstract: $reserved_tracks reserved M7 tracks opened in [join $rewritten {, }]"
}
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib

# Mean core_clk arrival at the level's registers and SRAMs from its clock pin, late, for the
# budget view that the level above repairs to (flow/budget_view.py). It depends on the
# clock's slew at the pin, which the level above sets, so it is given twice: with an ideal
# edge, as the views are written, and at the slew of the port model in the level's
# constraints. The budget view uses whichever is stricter for each port direction.
proc mean_clock_arrival {clock_port} {
  set port_arrival [get_property $clock_port arrival_max_rise]
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      error "abstract: no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals [expr {$arrival - $port_arrival}]
  }
  if {![llength $arrivals]} { error "abstract: no register clock pin" }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
set clock_port [get_ports core_clk]
set ideal_mean [mean_clock_arrival $clock_port]

# Mean against the slew at the pin
# A driving cell on the clock port adds its own delay to every register's arrival (28 ps at
# SS for the BUFx4 with 10 fF) while the port's arrival stays at the edge, and it cannot be
# taken off again. So the mean is first taken at ideal slews, and then read at the slew of
# the port model.
set slews {}
set means {}
for {set slew 0} {$slew <= 160} {incr slew 5} {
  set_input_transition $slew $clock_port
  lappend slews $slew
  lappend means [mean_clock_arrival $clock_port]
}

set constraint_file [open constraints/$level.func.sdc]
foreach line [split [read $constraint_file] \n] {
  if {[string match "set_driving_cell *" $line]} { eval $line }
}
close $constraint_file
set clock_slew [get_property $clock_port slew_max_rise]
if {$clock_slew eq "" || $clock_slew eq "INF"} { error "abstract: no clock slew at core_clk" }
set index [lsearch -real -sorted -bisect $slews $clock_slew]
if {$index < 0 || $index >= [llength $slews] - 1} {
  error "abstract: port model slew $clock_slew ps outside the measured 0 to [lindex $slews end] ps"
}
set share [expr {($clock_slew - [lindex $slews $index]) / ([lindex $slews $index+1] - [lindex $slews $index])}]
set driven_mean [expr {[lindex $means $index] * (1 - $share) + [lindex $means $index+1] * $share}]

set handle [open $build/${level}_$corner.clock_mean w]
puts $handle [format "mean_clock_arrival_ps %.3f %.3f" $ideal_mean $driven_mean]
close $handle
puts [format "abstract: mean clock arrival %.1f ps from the pin with an ideal edge, %.1f ps at %.1f ps slew" \
  $ideal_mean $driven_mean $clock_slew]
