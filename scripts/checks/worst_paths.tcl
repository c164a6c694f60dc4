# Worst paths by start and end, with their cell, wire and clock parts

# Each path's data delay splits into cell delays (to output pins) and wire delays (to input
# pins). The clock part is the capture clock's arrival less the launch clock's, counted
# against the check: for setup a capture clock earlier than the launch costs slack, for hold
# a later one. The part that costs the most names what limits the path.
proc path_parts {path kind} {
  set points [get_property $path points]
  set cells 0.0
  set wires 0.0
  set previous ""
  foreach point $points {
    set arrival [get_property $point arrival]
    set pin [get_property $point pin]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        set cells [expr {$cells + $step}]
      } else {
        set wires [expr {$wires + $step}]
      }
    }
    set previous $arrival
  }
  set launch [get_property [lindex $points 0] arrival]
  set endpoint [get_property $path endpoint]
  set capture ""
  if {![get_property $endpoint is_port]} {
    set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "is_register_clock == 1"]
    if {[llength $clock_pins]} {
      set capture [get_property [lindex $clock_pins 0] [expr {$kind eq "max" ? "arrival_min_rise" : "arrival_max_rise"}]]
    }
  }
  if {$capture eq "" || ![string is double -strict $capture]} {
    set clock_cost 0.0
    set capture_text "-"
  } else {
    set skew [expr {$capture - $launch}]
    set clock_cost [expr {$kind eq "max" ? -$skew : $skew}]
    set capture_text [format %.1f $capture]
  }
  set data [expr {$cells + $wires}]
  set limit [expr {$wires > $cells ? "wires" : "cells"}]
  if {$kind eq "max" && $clock_cost > 0.25 * $data} { set limit clock }
  if {$kind eq "min" && $clock_cost > $data} { set limit clock }
  list $cells $wires $launch $capture_text $limit
}

# Lines of the worst paths, one per endpoint: slack, start, end, cells, wires, launch and
# capture clock arrivals, and the limit
proc worst_path_lines {kind count} {
  set lines {}
  set paths [find_timing_paths -path_delay $kind -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set paths [lsort -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
  }}} $paths]
  foreach path [lrange $paths 0 [expr {$count - 1}]] {
    lassign [path_parts $path $kind] cells wires launch capture limit
    lappend lines [format "%7.1f %s -> %s cells %.1f wires %.1f launch %.1f capture %s limit %s" \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] $cells $wires $launch $capture $limit]
  }
  return $lines
}
