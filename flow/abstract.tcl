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

# LEF
# The abstract closes every layer the level draws on over the whole outline, and then
# opens the reserved M7 tracks again over the whole height, one spacing wider on each
# side, because the chip may route on them. Pins stay under the obstruction of their
# layer: the router reaches them along the layer from the edge, while channels cut to the
# pins drew vias from M6 into them that shorted to the shard's own M6.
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
  set reserved_tracks 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {[$layer getName] ne "M7"} continue
    set spacing [$layer getSpacing]
    lappend openings(M7) [list [expr {[$box xMin] - $spacing}] $die_y0 [expr {[$box xMax] + $spacing}] $die_y1]
    incr reserved_tracks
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
