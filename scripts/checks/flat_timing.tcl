# Flat timing of lli_top with the shard netlist in every copy, one mode and corner a session

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set report_file $::env(CHECK_REPORT)
set skew_limit $::env(CHECK_SKEW_LIMIT_PS)
set share_limits $::env(CHECK_SHARE_LIMITS_PS)
foreach share {shard shards top centres} {
  if {![dict exists $share_limits $share]} { error "flat_timing: no limit for the $share share" }
}
set shards {u_shard0 u_shard1 u_shard2 u_shard3}
set failures {}
# Under a bound only setup or hold is judged: the skew shares, centres and port budgets are
# targets of the layout as built, which the plain run judges. A bound's miss that
# signoff/pending lists is reported as that listed miss.
set judge [expr {[info exists ::env(CHECK_JUDGE)] ? $::env(CHECK_JUDGE) : "all"}]
set bound [expr {[info exists ::env(CHECK_BOUND)] ? $::env(CHECK_BOUND) : ""}]
set listed_misses {}
if {$bound ne "" && [file exists signoff/pending]} {
  set pending [open signoff/pending]
  foreach line [split [read $pending] \n] {
    if {[regexp {^(\S+)\s} $line -> key]} { lappend listed_misses $key }
  }
  close $pending
}
proc layout_failure {text} {
  if {$::judge ne "all"} {
    say "flat_timing: note: not judged under this bound: $text"
  } else {
    lappend ::failures $text
  }
}

proc say {line} {
  puts $line
  puts $::report $line
}
set report [open $report_file w]
say "flat_timing: lli_top, mode $mode, corner $corner"
say "flat_timing: netlists $::env(CHECK_SHARD_NETLIST) $::env(CHECK_TOP_NETLIST)"
say "flat_timing: parasitics $::env(CHECK_SHARD_SPEF) $::env(CHECK_TOP_SPEF)"
if {[info exists ::env(CHECK_TOP_SPEF_EARLY)]} {
  say "flat_timing: early parasitics $::env(CHECK_SHARD_SPEF_EARLY) $::env(CHECK_TOP_SPEF_EARLY)"
}
foreach {name side} {CHECK_LATE_FACTOR late CHECK_EARLY_FACTOR early} {
  if {[info exists ::env($name)]} { say "flat_timing: couplings counted $::env($name) times on the $side side" }
}
if {$::env(CHECK_NOTE) ne ""} {
  say "flat_timing: note: $::env(CHECK_NOTE)"
}

# Design
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_SHARD_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design lli_top

# Cells without a timing view are linked as empty boxes. Only physical cells may be.
set empty {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  set master [get_property $cell ref_name]
  if {[llength [get_lib_cells -quiet */$master]]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  dict incr empty $master
}
dict for {master count} $empty {
  lappend failures "$count instances of $master have no timing view"
}
foreach shard $shards {
  if {![llength [get_cells -quiet $shard]] || ![get_property [get_cells $shard] is_hierarchical]} {
    lappend failures "$shard is not linked to the shard netlist"
  }
}

# A bound may give the early side parasitics of its own, and factors on the couplings.
proc read_parasitics {} {
  set late_factor [expr {[info exists ::env(CHECK_LATE_FACTOR)] ? $::env(CHECK_LATE_FACTOR) : 1}]
  set early_factor [expr {[info exists ::env(CHECK_EARLY_FACTOR)] ? $::env(CHECK_EARLY_FACTOR) : 1}]
  set sides [list [list {} $late_factor $::env(CHECK_TOP_SPEF) $::env(CHECK_SHARD_SPEF)]]
  if {[info exists ::env(CHECK_TOP_SPEF_EARLY)]} {
    set sides [list [list -max $late_factor $::env(CHECK_TOP_SPEF) $::env(CHECK_SHARD_SPEF)] \
      [list -min $early_factor $::env(CHECK_TOP_SPEF_EARLY) $::env(CHECK_SHARD_SPEF_EARLY)]]
  } elseif {$late_factor != 1 || $early_factor != 1} {
    set sides [list [list -max $late_factor $::env(CHECK_TOP_SPEF) $::env(CHECK_SHARD_SPEF)] \
      [list -min $early_factor $::env(CHECK_TOP_SPEF) $::env(CHECK_SHARD_SPEF)]]
  }
  foreach side $sides {
    lassign $side option factor top shard
    read_spef {*}$option -coupling_reduction_factor $factor $top
    foreach instance $::shards {
      read_spef -path $instance {*}$option -coupling_reduction_factor $factor $shard
    }
  }
}

# Before the clock tree the clocks stay ideal, and skew cannot be measured. Behind a tree
# the SDC is the level's delivered one, whose port delays count from the top register that
# the hand-off chose, so that the flat check counts them as integration will. The
# committed SDC, read flat, would count from the mean over the shards' registers too. The
# parasitics are read after the SDC, because loads set after them are not timed until they
# are read again.
set propagated [expr {$::env(CHECK_CLOCKS) eq "propagated"}]
if {$propagated} {
  set ::clock_tree_built 1
}
say "flat_timing: constraints $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
} else {
  say "flat_timing: note: ideal clocks"
}

# SRAM derates
# Each level's constraints give its own SRAMs and register files 10% more derate, because
# their views exist only at the typical corner. The top's SDC names only its own, and the
# delivered SDC none, so every one of both levels is derated here as in its own level.
foreach master $::env(CHECK_SRAMS) {
  set lib_cells [get_lib_cells -quiet */$master]
  set instances [get_cells -quiet -hierarchical -filter "ref_name == $master"]
  if {![llength $lib_cells] || ![llength $instances]} {
    lappend failures "no $master to derate"
    continue
  }
  set_timing_derate -cell_delay -early 0.90 $lib_cells
  set_timing_derate -cell_delay -late 1.10 $lib_cells
  say "flat_timing: $master derated by 10% on [llength $instances] instances"
}
# Under a bound the inputs count from their reference pins' arrivals as built (flow/bounds.tcl).
if {[info exists ::env(CHECK_TOP_SPEF_BUILT)]} {
  source [file dirname [info script]]/../../flow/bounds.tcl
  proc read_built {{constraints ""}} {
    if {$constraints ne ""} {
      read_sdc $constraints
      set_propagated_clock [all_clocks]
    }
    read_spef $::env(CHECK_TOP_SPEF_BUILT)
    foreach shard $::shards {
      read_spef -path $shard $::env(CHECK_SHARD_SPEF_BUILT)
    }
  }
  read_built
  set written [bound_constraints [file rootname $report_file] read_built]
  say "flat_timing: constraints of the bound $written"
}
read_parasitics

# Drivers without parasitics count only where their net has a load and is not a constant.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set open_drivers 0
set annotation_lines [split $annotation \n]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  lappend failures "parasitic annotation report not parsed"
}
foreach line $annotation_lines {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name] || [string match {\[*} $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    if {[llength [get_ports -quiet $name]]} continue
    lappend failures "annotation line not parsed: $name"
    continue
  }
  if {[regexp {^TIE} [get_property [get_property $pin instance] ref_name]]} { incr open_drivers; continue }
  set net [get_nets -quiet -of_objects $pin]
  set loads {}
  if {[llength $net]} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
  }
  if {![llength $loads]} { incr open_drivers; continue }
  lappend unannotated $name
}
say "flat_timing: [llength $unannotated] loaded drivers without parasitics ($open_drivers ties and open outputs left out)"
if {[llength $unannotated]} {
  lappend failures "[llength $unannotated] loaded drivers without parasitics, such as [lindex $unannotated 0]"
}

# Slack
proc slack_figure {command pattern} {
  with_output_to_variable text { {*}$command -digits 1 }
  if {![regexp $pattern $text -> value]} {
    lappend ::failures "'$command' not parsed: [string trim $text]"
    return ""
  }
  return $value
}
set setup_wns [slack_figure {report_worst_slack -max} {worst slack max ([-0-9.e+]+)}]
set setup_tns [slack_figure {report_tns -max} {tns max ([-0-9.e+]+)}]
set hold_wns [slack_figure {report_worst_slack -min} {worst slack min ([-0-9.e+]+)}]
set hold_tns [slack_figure {report_tns -min} {tns min ([-0-9.e+]+)}]
say [format "flat_timing: setup WNS %s ps, TNS %s ps" $setup_wns $setup_tns]
say [format "flat_timing: hold  WNS %s ps, TNS %s ps" $hold_wns $hold_tns]
foreach {name side value} [list "setup WNS" setup $setup_wns "hold WNS" hold $hold_wns] {
  if {$judge ne "all" && $judge ne $side} {
    say "flat_timing: note: $name not judged under this bound"
    continue
  }
  set key ${bound}_$side
  if {$value ne "" && $value < 0 && $key in $listed_misses} {
    say "flat_timing: MISS $name $value ps under $bound, listed in signoff/pending as $key"
  } elseif {$value ne "" && $value < 0} {
    lappend failures "$name $value ps"
  }
}
source [file dirname [info script]]/worst_paths.tcl
foreach {kind side} {max setup min hold} {
  foreach line [worst_path_lines $kind 5] { say "flat_timing:   worst $side $line" }
}
with_output_to_variable paths { report_checks -path_delay min_max -format full_clock_expanded -digits 1 }
puts $report $paths

# Reference of the port budgets
# The capture side of the worst output path ends at the clock pin that the output delays
# count from. It must be a register of the top, not one inside a shard.
if {$propagated} {
  with_output_to_variable text { report_checks -to [all_outputs] -path_delay max -format full_clock_expanded }
  set reference ""
  foreach line [split $text \n] {
    if {[regexp {[\^v] (\S+/CLK) } $line -> pin]} { set reference $pin }
    if {[string match "*output external delay*" $line]} break
  }
  if {$reference eq ""} {
    lappend failures "no clock pin found that the output delays count from"
  } elseif {[regexp {^u_shard[0-3]/} $reference]} {
    lappend failures "output delays count from $reference, inside a shard"
  } else {
    say "flat_timing: output delays count from $reference"
  }
}

# Skew of core_clk through the hierarchy
# The spread is taken over the late rising arrival at every clock pin of a register or macro
# on core_clk, in both levels.
proc arrival_spread {pins} {
  set low ""
  set high ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    if {$low eq "" || $arrival < [lindex $low 0]} { set low [list $arrival [get_full_name $pin]] }
    if {$high eq "" || $arrival > [lindex $high 0]} { set high [list $arrival [get_full_name $pin]] }
  }
  if {$low eq ""} { return "" }
  list [expr {[lindex $high 0] - [lindex $low 0]}] $low $high
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  expr {[llength $pins] ? $sum / [llength $pins] : 0}
}

# Port budgets and setup uncertainty of the shard's own constraints (ps): the budgets as the
# constraints set them in variables, input, output and scan
proc shard_port_budget {} {
  set sdc [open constraints/lli_shard.func.sdc]
  set text [read $sdc]
  close $sdc
  set values {}
  foreach name {input_budget output_budget scan_budget} {
    if {![regexp -line "^set $name (\[0-9.\]+)\$" $text -> value]} {
      error "flat_timing: $name not found in the shard's constraints"
    }
    lappend values $value
  }
  if {![regexp -line {^set_clock_uncertainty -setup ([0-9.]+) } $text -> uncertainty]} {
    error "flat_timing: the shard's setup uncertainty not found in its constraints"
  }
  lappend values $uncertainty
}

# Latest arrival or earliest required time at a pin over both edges, or "" if not timed
proc pin_time {pin kind} {
  set values {}
  foreach edge {rise fall} {
    if {$kind eq "arrival_max"} {
      set value [get_property $pin arrival_max_$edge]
    } else {
      set arrival [get_property $pin arrival_max_$edge]
      set slack [get_property $pin slack_max_$edge]
      if {$arrival eq "" || $slack eq "" || [string is alpha -strict [string trimleft $slack -]]} continue
      set value [expr {$arrival + $slack}]
    }
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} continue
    lappend values $value
  }
  if {![llength $values]} { return "" }
  if {$kind eq "arrival_max"} {
    return [tcl::mathfunc::max {*}$values]
  }
  tcl::mathfunc::min {*}$values
}

if {$mode eq "func" && !$propagated} {
  lappend failures "core_clk skew not measured, because the netlists have no clock tree"
} elseif {$mode eq "func"} {
  set clock_pins [all_registers -clock core_clk -clock_pins]
  set shard_pins {}
  set top_pins {}
  foreach pin $clock_pins {
    if {[regexp {^u_shard[0-3]/} [get_full_name $pin]]} { lappend shard_pins $pin } else { lappend top_pins $pin }
  }
  set macro_pins [lsearch -all -inline -regexp [lmap pin $clock_pins { get_property [get_property $pin instance] ref_name }] {^fake}]
  say [format "flat_timing: core_clk pins: %d in the shards, %d at the top, %d of them on SRAMs" \
    [llength $shard_pins] [llength $top_pins] [llength $macro_pins]]
  if {![llength $shard_pins] || ![llength $top_pins] || ![llength $macro_pins]} {
    lappend failures "core_clk reaches no register in one level, or no SRAM"
  }

  set unclocked 0
  foreach pin $clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} { incr unclocked }
  }
  if {$unclocked} {
    lappend failures "$unclocked core_clk pins with no clock arrival"
  }

  set spread [arrival_spread $clock_pins]
  if {$spread eq ""} {
    lappend failures "no core_clk arrival measured"
  } else {
    lassign $spread skew low high
    say [format "flat_timing: core_clk skew %.1f ps (limit %s)" $skew $skew_limit]
    say [format "flat_timing:   earliest %.1f ps at %s" {*}$low]
    say [format "flat_timing:   latest   %.1f ps at %s" {*}$high]
    if {$skew > $skew_limit} {
      layout_failure [format "core_clk skew %.1f ps over %s ps" $skew $skew_limit]
    }
  }

  # Shares of the skew, as the architecture divides it
  foreach shard $shards {
    set pins [lsearch -all -inline -glob [lmap pin $shard_pins { get_full_name $pin }] $shard/*]
    set spread [arrival_spread [get_pins $pins]]
    if {$spread eq ""} {
      lappend failures "no core_clk arrival inside $shard"
      continue
    }
    say [format "flat_timing:   inside %s %.1f ps, mean %.1f ps" $shard [lindex $spread 0] [mean_arrival [get_pins $pins]]]
    if {[lindex $spread 0] > [dict get $share_limits shard]} {
      layout_failure [format "skew inside %s %.1f ps over %s ps" $shard [lindex $spread 0] [dict get $share_limits shard]]
    }
  }
  set spread [arrival_spread $top_pins]
  if {$spread ne ""} {
    say [format "flat_timing:   top registers and SRAMs %.1f ps, mean %.1f ps" [lindex $spread 0] [mean_arrival $top_pins]]
    if {[lindex $spread 0] > [dict get $share_limits top]} {
      layout_failure [format "skew of the top's registers and SRAMs %.1f ps over %s ps" [lindex $spread 0] [dict get $share_limits top]]
    }
  }

  # Centres of the two levels' ranges, whose distance is the boundary's share
  set shard_spread [arrival_spread $shard_pins]
  set top_spread [arrival_spread $top_pins]
  if {$shard_spread ne "" && $top_spread ne ""} {
    set shard_centre [expr {([lindex $shard_spread 1 0] + [lindex $shard_spread 2 0]) / 2}]
    set top_centre [expr {([lindex $top_spread 1 0] + [lindex $top_spread 2 0]) / 2}]
    set distance [expr {$top_centre - $shard_centre}]
    say [format "flat_timing:   all shards %.1f ps, centre %.1f ps; top centre %.1f ps, %.1f ps from the shards'" \
      [lindex $shard_spread 0] $shard_centre $top_centre $distance]
    if {[lindex $shard_spread 0] > [dict get $share_limits shards]} {
      layout_failure [format "skew over all shards %.1f ps over %s ps" [lindex $shard_spread 0] [dict get $share_limits shards]]
    }
    if {abs($distance) > [dict get $share_limits centres]} {
      layout_failure [format "centres %.1f ps apart, over %s ps" [expr {abs($distance)}] [dict get $share_limits centres]]
    }
  }

  # Registers at the top's ports
  set port_pins [concat \
    [get_fanout -from [all_inputs -no_clocks] -endpoints_only] \
    [get_fanin -to [all_outputs] -startpoints_only]]
  set port_names [lsort -unique [lmap pin $port_pins { get_full_name [get_property $pin instance] }]]
  set port_clock_pins {}
  foreach pin $top_pins {
    if {[get_full_name [get_property $pin instance]] in $port_names} { lappend port_clock_pins $pin }
  }
  set spread [arrival_spread $port_clock_pins]
  if {$spread ne ""} {
    say [format "flat_timing:   %d port registers %.1f ps, mean %.1f ps" \
      [llength $port_clock_pins] [lindex $spread 0] [mean_arrival $port_clock_pins]]
  } else {
    lappend failures "no port register found on core_clk"
  }

  # Shard port budgets
  # The shard is signed off alone with its ports given a share of the period outside it,
  # counted from the mean clock arrival at its registers (its constraints' input and output
  # delays). Here that share is measured on the flat paths: for an input, the late arrival at
  # the shard's pin less that mean; for an output, the period and the mean less the required
  # time at the pin and the setup uncertainty, which the shard's own analysis takes apart.
  lassign [shard_port_budget] input_budget output_budget scan_budget uncertainty
  set period [get_property [get_clocks core_clk] period]
  set worst {}
  foreach shard $shards {
    set mean [mean_arrival [get_pins [lsearch -all -inline -glob [lmap pin $shard_pins { get_full_name $pin }] $shard/*]]]
    foreach pin [get_pins $shard/* -filter "direction == input"] {
      set name [get_full_name $pin]
      if {$name eq "$shard/core_clk"} continue
      set arrival [pin_time $pin arrival_max]
      if {$arrival eq ""} continue
      set class [expr {[string match $shard/scan_* $name] ? "scan inputs" : "inputs"}]
      set outside [expr {$arrival - $mean}]
      if {![dict exists $worst $class] || $outside > [lindex [dict get $worst $class] 0]} { dict set worst $class [list $outside $name] }
    }
    foreach pin [get_pins $shard/* -filter "direction == output"] {
      set name [get_full_name $pin]
      set required [pin_time $pin required_max]
      if {$required eq ""} continue
      set class [expr {[string match $shard/scan_* $name] ? "scan outputs" : "outputs"}]
      set outside [expr {$period + $mean - $required - $uncertainty}]
      if {![dict exists $worst $class] || $outside > [lindex [dict get $worst $class] 0]} { dict set worst $class [list $outside $name] }
    }
  }
  foreach {direction budget} [list inputs $input_budget outputs $output_budget "scan inputs" $scan_budget "scan outputs" $scan_budget] {
    if {![dict exists $worst $direction]} {
      lappend failures "no timed shard $direction"
      continue
    }
    set found [dict get $worst $direction]
    say [format "flat_timing:   shard %s use up to %.1f ps outside the shard at %s (budget %.1f ps)" \
      $direction [lindex $found 0] [lindex $found 1] $budget]
    with_output_to_variable path { report_checks -through [get_pins [lindex $found 1]] -path_delay max \
      -format full_clock_expanded -digits 1 }
    puts $report $path
    if {[lindex $found 0] > $budget} {
      layout_failure [format "shard %s take %.1f ps outside the shard, over the budget of %.1f ps" \
        $direction [lindex $found 0] $budget]
    }
  }
}

# Result
foreach failure $failures {
  say "flat_timing: FAIL $failure"
}
if {[llength $failures]} {
  say "flat_timing: FAIL ($mode $corner)"
  close $report
  exit 1
}
say "flat_timing: PASS ($mode $corner)"
close $report
