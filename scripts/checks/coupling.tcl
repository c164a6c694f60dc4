# Coupling bounds of one routed level at one corner (flow/bounds.tcl)
#
# The level is extracted as built, then with a wire on every M7 track that the chip may use
# over it (the top's reserved tracks, every track over the shard) and every coupling kept.
# At SS setup is judged with the wires grounded, with their coupling counted twice
# (m7_switching) and under the crosstalk bound; at FF hold with the wires grounded, with
# their coupling counted as zero (m7_quiet) and under the crosstalk bound. A figure under a
# bound that signoff/pending lists is reported as that listed miss.

set stage_corners [list $::env(FLOW_CORNER)]
source [file dirname [info script]]/../../flow/setup.tcl
source [file dirname [info script]]/worst_paths.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final.odb"}]
read_db $database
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
set work $::env(CHECK_WORK)/${level}_$corner
set listed_misses {}
if {[file exists signoff/pending]} {
  foreach line [split [read [set pending [open signoff/pending]]] \n] {
    if {[regexp {^(\S+)\s} $line -> key]} { lappend listed_misses $key }
  }
  close $pending
}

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

set failures {}
proc judge {prefix bound side value} {
  set key ${bound}_$side
  if {$value >= 0} return
  if {$key in $::listed_misses} {
    say [format "%s: MISS %s slack %.1f ps under %s, listed in signoff/pending as %s" $prefix $side $value $bound $key]
  } else {
    lappend ::failures [format "%s slack %.1f ps under %s" $side $value $bound]
  }
}

proc worst_paths {prefix bound kind} {
  foreach line [worst_path_lines $kind 5] {
    say "$prefix:   $bound [expr {$kind eq "max" ? "setup" : "hold"}] $line"
  }
}

# As built
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work.built.spef
read_bounds $work $constraints built
set built [measure]

# Chip's wires as nets, every coupling kept
set constraints [bound_constraints $work [list apply {{work file} { read_bounds $work $file built }} $work]]
bound_parasitics $work
read_bounds $work $constraints grounded
set grounded [measure]
say [format "coupling: %s at %s, one wire on every %s track at a %.3f um pitch" $level $corner \
  [lindex $coupling_fill 0] [lindex $coupling_fill 1]]
dict for {figure value} $built {
  set changed [dict get $grounded $figure]
  say [format "coupling: %-16s %9.1f ps as built, %9.1f ps with the wires grounded, %+6.1f ps" $figure $value \
    $changed [expr {$changed - $value}]]
}
foreach side {setup hold} {
  judge coupling grounded $side [dict get $grounded $side]
}

# Chip's wires switching
if {$corner eq "SS"} {
  read_bounds $work $constraints m7_switching
  set switching [worst_slack -max]
  say [format "switching: setup %.1f ps with the wires' coupling counted twice (grounded %.1f ps)" $switching \
    [dict get $grounded setup]]
  judge switching m7_switching setup $switching
} else {
  read_bounds $work $constraints m7_quiet
  set quiet [worst_slack -min]
  say [format "quiet: hold %.1f ps with the wires' coupling counted as zero (grounded %.1f ps)" $quiet \
    [dict get $grounded hold]]
  judge quiet m7_quiet hold $quiet
}

# Crosstalk bound
set side [expr {$corner eq "SS" ? "setup" : "hold"}]
set kind [expr {$corner eq "SS" ? "max" : "min"}]
read_bounds $work $constraints crosstalk_infinite
set infinite [worst_slack -$kind]
bound_windows $work $constraints $corner
read_bounds $work $constraints crosstalk
set crosstalk [worst_slack -$kind]
say [format "crosstalk: %s %.1f ps with switching windows, %.1f ps with every coupling switching, %.1f ps as built" \
  $side $crosstalk $infinite [dict get $built $side]]
judge crosstalk crosstalk $side $crosstalk

# Worst paths as built and under the bound
worst_paths crosstalk crosstalk $kind
with_output_to_variable path { report_checks -path_delay $kind -format full_clock_expanded -fields {cap slew} -digits 1 }
puts $report $path
read_bounds $work $constraints built
worst_paths crosstalk built $kind

foreach failure $failures {
  say "coupling: FAIL $failure"
}
if {[llength $failures]} {
  say "coupling: FAIL ($level $corner)"
} else {
  say "coupling: PASS ($level $corner)"
}
close $report
exit [expr {[llength $failures] > 0}]
