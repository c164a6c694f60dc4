# Bound on the coupling from metal that neither level's own extraction holds: the routed
# level extracted and timed as built, then again with grounded minimum-width M7 wires over
# it, one corner a session
#
# The top gets a wire on every reserved M7 track, as a chip may route there. The shard gets
# one on every M7 track over its whole die, which holds any pattern of the top's straps,
# wires and reserved-track wires above it. The wires are grounded, so this bounds the added
# capacitance, not crosstalk from switching neighbours.

set stage_corners [list $::env(FLOW_CORNER)]
source [file dirname [info script]]/../../flow/setup.tcl
read_db $build/final.odb
set ::clock_tree_built 1
set constraints constraints/$level.func.sdc
read_sdc $constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set report [open $::env(CHECK_REPORT) w]
proc say {line} {
  puts $line
  puts $::report $line
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rules $platform/rcx_patterns.rules

# Clock pins of the level's own registers and macros, and the shards' clock pins
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] ni $::blocks} { lappend sinks $pin }
  }
  return $sinks
}
proc arrival_range {pins} {
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

proc measure {} {
  set figures [dict create]
  dict set figures setup [worst_slack -max]
  dict set figures hold [worst_slack -min]
  lassign [arrival_range [clock_sinks]] low high
  dict set figures sink_early $low
  dict set figures sink_late $high
  if {[llength $::blocks]} {
    set shard_pins [get_pins -quiet [lmap name {u_shard0 u_shard1 u_shard2 u_shard3} { format %s/core_clk $name }]]
    lassign [arrival_range $shard_pins] low high
    dict set figures shard_pin_early $low
    dict set figures shard_pin_late $high
  }
  return $figures
}

# Port budgets count from the mean clock arrival, so the constraints are read again once
# the parasitics are in.
proc extract {name} {
  extract_parasitics -ext_model_file $::rules
  set spef $::env(CHECK_WORK)/$::level.$name.spef
  write_spef $spef
  read_spef $spef
  read_sdc $::constraints
  set_propagated_clock [all_clocks]
  read_spef $spef
}

extract built
set before [measure]

# Grounded M7 wires
set m7 [[[ord::get_db] getTech] findLayer M7]
set half [expr {[$m7 getWidth] / 2}]
set die [$block getDieArea]
set fill [odb::dbNet_create $block coupling_fill]
$fill setSpecial
$fill setSigType GROUND
set wire [odb::dbSWire_create $fill ROUTED]
if {$level eq "lli_top"} {
  set pitch [expr {round(0.256 * $dbu)}]
} else {
  set pitch [expr {round(0.064 * $dbu)}]
}
set count 0
for {set x [expr {[$die xMin] + round(0.016 * $dbu)}]} {$x + $half <= [$die xMax]} {incr x $pitch} {
  odb::dbSBox_create $wire $m7 [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax] STRIPE
  incr count
}
say [format "coupling: %s at %s, %d grounded M7 wires of %.3f um at a %.3f um pitch" $level $corner $count \
  [expr {double([$m7 getWidth]) / $dbu}] [expr {double($pitch) / $dbu}]]

extract filled
set after [measure]

# Change
set failures {}
dict for {figure value} $before {
  set changed [dict get $after $figure]
  say [format "coupling: %-16s %9.1f ps as built, %9.1f ps with the wires, %+6.1f ps" $figure $value $changed \
    [expr {$changed - $value}]]
}
foreach figure {setup hold} {
  if {[dict get $after $figure] < 0} {
    lappend failures [format "%s slack %.1f ps with the wires" $figure [dict get $after $figure]]
  }
}
foreach failure $failures {
  say "coupling: FAIL $failure"
}
if {[llength $failures]} {
  say "coupling: FAIL ($level $corner)"
  close $report
  exit 1
}
say "coupling: PASS ($level $corner)"
close $report
