# Coupling bounds, read the same way by the ECO round and the checks
#
# The chip may route on every reserved track over a level (coupling_fill in the level's
# settings: layer, pitch and offset in um), and sign-off extracts each level without those
# wires and with every coupling grounded. The bounds, by name:
#   built               the level's own extraction, couplings grounded
#   grounded            with the chip's wires as quiet metal
#   m7_switching        the coupling to the chip's wires counted twice, late and early
#   m7_quiet            the coupling to the chip's wires counted as zero, late and early
#   crosstalk_infinite  every coupling counted twice late and as zero early
#   crosstalk           the same for each coupling whose two nets can switch together; the
#                       others count once
# Each is read with the constraints again, since the port budgets count from the mean clock
# arrival, which moves with the parasitics.

set bounds_script [file normalize [file dirname [info script]]/../scripts/checks/coupling_bounds.py]

proc run_bounds {args} {
  set python [expr {[info exists ::env(CHECK_PYTHON)] ? $::env(CHECK_PYTHON) : "python3"}]
  set status [catch { exec $python $::bounds_script {*}$args } output]
  foreach line [split $output \n] { puts $line }
  if {$status} { error "bounds: $output" }
  return $output
}

# The level extracted with the chip's wires as nets and every coupling kept (WORK.coupled.spef),
# and the parasitics of the bounds that need no switching windows
proc bound_parasitics {work} {
  set names [coupling_wire_nets {*}$::coupling_fill]
  extract_coupled_wires $::platform/rcx_patterns.rules
  write_spef $work.coupled.spef
  remove_coupling_wire_nets $names
  run_bounds $work.coupled.spef --grounded $work.grounded.spef --m7-late $work.m7_late.spef \
    --m7-early $work.m7_early.spef
  puts [format "bounds: %d %s wires at a %.3f um pitch" [llength $names] [lindex $::coupling_fill 0] \
    [lindex $::coupling_fill 1]]
}

# Input delays under a bound
# A level's inputs are launched by registers outside it, clocked by wires that none of the
# level's bounds touch. So under a bound an input delay counts from its reference pin's clock
# arrival as built, not from that arrival under the bound: the constraints, read with the
# parasitics as built, are written out with each input's reference arrival as a number,
# which times the layout as built exactly as before. Outputs keep their reference pin,
# whose arrival under the bound is the worse one for both checks. Only a session with one
# corner can hold the numbers.
proc explicit_input_delays {written output} {
  if {[llength [sta::scenes]] > 1} { error "explicit_input_delays: more than one corner loaded" }
  set source [open $written]
  set target [open $output w]
  set count 0
  set pattern {^set_input_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
  while {[gets $source line] >= 0} {
    if {![regexp $pattern $line -> value before pin after]} {
      puts $target $line
      continue
    }
    if {[string match "*-clock_fall*" $line] || ([string match "* -min *" $line] == [string match "* -max *" $line])} {
      error "explicit_input_delays: line not understood: $line"
    }
    set side [expr {[string match "* -max *" $line] ? "max" : "min"}]
    set arrival [get_property [get_pins $pin] arrival_${side}_rise]
    if {![string is double -strict $arrival]} { error "explicit_input_delays: no arrival at $pin" }
    # Without -add_delay the number replaces the delay that counts from the pin.
    set before [string map {" -add_delay" ""} $before]
    puts $target "set_input_delay [format %.4f [expr {$value + $arrival}]] $before $after"
    incr count
  }
  close $source
  close $target
  return $count
}

# The constraints of a bound, written from those read with the parasitics as built.
# Reading calls a command with the written file, which must read it with the parasitics as
# built again, and the layout must time as before.
proc bound_constraints {work reading} {
  set before [list [worst_slack -max] [worst_slack -min]]
  write_sdc $work.written.sdc
  set count [explicit_input_delays $work.written.sdc $work.bound.sdc]
  {*}$reading $work.bound.sdc
  set after [list [worst_slack -max] [worst_slack -min]]
  foreach old $before new $after {
    if {abs($old - $new) > 0.05} {
      error "bound_constraints: the written constraints time the layout as built at $new ps, not $old ps"
    }
  }
  puts "bounds: $count input delays count from their reference pin's arrival as built"
  return $work.bound.sdc
}

# Parasitics of one bound at every corner, or of a bound at each corner named
#   read_bounds WORK CONSTRAINTS crosstalk
#   read_bounds WORK CONSTRAINTS {SS m7_switching FF crosstalk}
proc read_bounds {work constraints bounds} {
  if {[llength $bounds] == 1} { set bounds [list "" $bounds] }
  set files {}
  foreach {corner bound} $bounds {
    set corner_option [expr {$corner eq "" ? {} : [list -corner $corner]}]
    switch $bound {
      built { set sides [list [list $work.built.spef]] }
      grounded { set sides [list [list $work.grounded.spef]] }
      m7_switching { set sides [list [list $work.m7_late.spef]] }
      m7_quiet { set sides [list [list $work.m7_early.spef]] }
      crosstalk_infinite {
        set sides [list [list -max -coupling_reduction_factor 2 $work.grounded.spef] \
          [list -min -coupling_reduction_factor 0 $work.grounded.spef]]
      }
      crosstalk {
        set sides [list [list -max $work.crosstalk_late.spef] [list -min $work.crosstalk_early.spef]]
      }
      default { error "read_bounds: no bound $bound" }
    }
    foreach side $sides { lappend files [concat $corner_option $side] }
  }
  foreach file $files { read_spef {*}$file }
  read_sdc $constraints
  set_propagated_clock [all_clocks]
  foreach file $files { read_spef {*}$file }
}

# Switching windows
# A net can switch from its earliest arrival less its slew to its latest arrival plus its
# slew, at any of its pins, after each edge of the clock that launches it, separately for
# rising and falling. Arrivals are taken under crosstalk_infinite, whose early side is the
# earliest and whose late side the latest that any coupling allows, so the windows hold every
# case that the bound holds. A net that more than one clock reaches, or none, can switch at
# any time. As a victim a net counts only the transitions that follow a clock's rising edge:
# every register and clock gate acts on that edge, so a clock net's falling transition is in
# no check. The file lists those windows first and, after a slash, the others, in which the
# net is an aggressor only.
proc write_switching_windows {path corner} {
  # With several corners loaded, slews are the largest over them, which only widens the windows.
  set scene [expr {[llength [sta::scenes]] > 1 ? [list -scene $corner] : {}}]
  if {[llength [all_registers -fall_clock [all_clocks]]]} {
    error "bounds: registers on a falling clock edge, which the switching windows leave out"
  }
  set target [open $path w]
  foreach clock [all_clocks] {
    puts $target "period [get_full_name $clock] [get_property $clock period]"
  }
  set counts [dict create at 0 any 0]
  foreach net [get_nets *] {
    set windows [dict create]
    foreach pin [get_pins -quiet -of_objects $net] {
      set slews {}
      foreach edge {rise fall} {
        set slew [get_property $pin slew_max_$edge]
        if {[string is double -strict $slew]} { lappend slews $slew }
      }
      set slew [expr {[llength $slews] ? [tcl::mathfunc::max {*}$slews] : 0.0}]
      with_output_to_variable text { report_arrival {*}$scene $pin }
      foreach line [split $text \n] {
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock clock_edge \
          rise_min rise_max fall_min fall_max]} {
          continue
        }
        foreach {edge low high} [list rise $rise_min $rise_max fall $fall_min $fall_max] {
          if {![string is double -strict $low] || ![string is double -strict $high]} continue
          set key [list $clock $clock_edge $edge]
          set low [expr {$low - $slew}]
          set high [expr {$high + $slew}]
          if {[dict exists $windows $key]} {
            lassign [dict get $windows $key] old_low old_high
            set low [expr {min($low, $old_low)}]
            set high [expr {max($high, $old_high)}]
          }
          dict set windows $key [list $low $high]
        }
      }
    }
    set clocks [lsort -unique [lmap key [dict keys $windows] { lindex $key 0 }]]
    set name [string map {\\ {}} [get_full_name $net]]
    if {[llength $clocks] != 1} {
      puts $target "$name any"
      dict incr counts any
      continue
    }
    set victim {}
    set aggressor {}
    dict for {key window} $windows {
      if {[lindex $key 1] eq "^"} { lappend victim {*}$window } else { lappend aggressor {*}$window }
    }
    puts $target [join [list $name at [lindex $clocks 0] {*}[lmap time $victim { format %.1f $time }] / \
      {*}[lmap time $aggressor { format %.1f $time }]]]
    dict incr counts at
  }
  close $target
  puts [format "bounds: switching windows of %d nets, %d of which can switch at any time" \
    [expr {[dict get $counts at] + [dict get $counts any]}] [dict get $counts any]]
}

# Parasitics of the crosstalk bound, from windows taken under crosstalk_infinite at a corner
proc bound_windows {work constraints corner} {
  read_bounds $work $constraints crosstalk_infinite
  write_switching_windows $work.windows $corner
  run_bounds $work.coupled.spef --windows $work.windows --late $work.crosstalk_late.spef \
    --early $work.crosstalk_early.spef --nets $work.nets
}
