# Bound on the coupling from metal that neither level's own extraction holds: the routed
# level extracted and timed as built, then again with grounded minimum-width M7 wires over
# it, one corner a session
#
# The top gets a wire on every reserved M7 track, as a chip may route there. The shard gets
# one on every M7 track over its whole die, which holds any pattern of the top's straps,
# wires and reserved-track wires above it. The grounded wires bound the added capacitance.
# At SS the wires are then taken as switching against the level's nets: the coupling to them
# counts CHECK_SWITCHING_FACTOR times, and setup is timed again (a Miller factor of 2 stands
# in for the crosstalk analysis that sign-off does not make).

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
proc extract {name args} {
  extract_parasitics -ext_model_file $::rules {*}$args
  set spef $::env(CHECK_WORK)/$::level.$name.spef
  write_spef $spef
  read_parasitics $spef
}
proc read_parasitics {spef} {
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
set tracks {}
for {set x [expr {[$die xMin] + round(0.016 * $dbu)}]} {$x + $half <= [$die xMax]} {incr x $pitch} {
  lappend tracks $x
}
foreach x $tracks {
  odb::dbSBox_create $wire $m7 [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax] STRIPE
}
set count [llength $tracks]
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
} else {
  say "coupling: PASS ($level $corner)"
}
close $report
if {$corner ne "SS" || ![info exists ::env(CHECK_SWITCHING_REPORT)]} {
  exit [expr {[llength $failures] > 0}]
}

# Switching wires
# Couplings to a special net are grounded by the extraction, and so are those to a net whose
# metal reaches no pin. Each wire therefore becomes a net of its own with a pin at its south
# end, and its couplings are scaled in the written SPEF.
set report [open $::env(CHECK_SWITCHING_REPORT) w]
set factor $::env(CHECK_SWITCHING_FACTOR)
say [format "switching: %s at %s, %d M7 wires as nets, their coupling counted %s times" $level $corner $count $factor]
odb::dbNet_destroy $fill
set encoder [odb::dbWireEncoder]
set index 0
foreach x $tracks {
  set name coupling_fill_$index
  incr index
  set net [odb::dbNet_create $block $name]
  set term [odb::dbBTerm_create $net $name]
  $term setIoType INPUT
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin $m7 [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [expr {[$die yMin] + 2 * $half}]
  $pin setPlacementStatus FIRM
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $m7 ROUTED
  $encoder addPoint $x [$die yMin]
  $encoder addBTerm $term
  $encoder addPoint $x [$die yMax]
  $encoder end
}

# Couplings between layers are grounded unless they are listed by pairs of nets, and most
# nets lie below the wires. The threshold is 0, so that no small coupling is grounded either.
extract_coupled_wires $rules
write_spef $::env(CHECK_WORK)/$level.coupled.spef

# The design is timed without the wire nets, as in the flat check.
for {set index 0} {$index < $count} {incr index} {
  set net [$block findNet coupling_fill_$index]
  foreach term [$net getBTerms] { odb::dbBTerm_destroy $term }
  odb::dbNet_destroy $net
}

set switching $::env(CHECK_WORK)/$level.switching.spef
set nets $::env(CHECK_WORK)/$level.switching.nets
set status [catch {
  exec $::env(CHECK_PYTHON) [file dirname [info script]]/coupling_switching.py \
    $::env(CHECK_WORK)/$level.coupled.spef $switching --factor $factor --nets $nets \
    --built $::env(CHECK_WORK)/$level.built.spef --grounded $::env(CHECK_WORK)/$level.filled.spef
} output]
foreach line [split $output \n] {
  if {[string match "switching:*" $line]} { say $line } else { puts $line }
}
if {$status} {
  say "switching: FAIL ($level $corner)"
  close $report
  exit 1
}
read_parasitics $switching
set switched [measure]
dict unset switched hold
dict for {figure value} $switched {
  say [format "switching: %-16s %9.1f ps as built, %9.1f ps grounded, %9.1f ps switching" $figure \
    [dict get $before $figure] [dict get $after $figure] $value]
}
set setup [dict get $switched setup]

# Worst path and the coupling of its nets
set coupling [dict create]
set source [open $nets]
while {[gets $source line] >= 0} {
  lassign [split $line] name wires total
  dict set coupling $name [list $wires $total]
}
close $source
with_output_to_variable path { report_checks -path_delay max -fields {cap} -digits 1 }
puts $report $path
set path_nets {}
foreach point [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] points] {
  set net [get_nets -quiet -of_objects [get_property $point pin]]
  if {[llength $net] && [get_full_name $net] ni $path_nets} { lappend path_nets [get_full_name $net] }
}
foreach net $path_nets {
  if {![dict exists $coupling $net]} continue
  lassign [dict get $coupling $net] wires total
  if {$wires > 0} {
    say [format "switching:   worst path net %s %.2f fF to the wires of %.2f fF" $net $wires $total]
  }
}

if {$setup < 0} {
  say [format "switching: FAIL setup slack %.1f ps with switching wires" $setup]
  say "switching: FAIL ($level $corner)"
} else {
  say "switching: PASS ($level $corner)"
}
close $report
exit [expr {$setup < 0 || [llength $failures] > 0}]
