# Slew and arrival of core_clk at each shard's clock pin on the routed top, one corner a session

set corner $::env(CHECK_CORNER)
set limit $::env(CHECK_SLEW_LIMIT_PS)
set limit_corner $::env(CHECK_SLEW_CORNER)
set shards {u_shard0 u_shard1 u_shard2 u_shard3}
set failures {}

set report [open $::env(CHECK_REPORT) w]
proc say {line} {
  puts $line
  puts $::report $line
}
say "trunk_slew: lli_top, corner $corner, netlist $::env(CHECK_NETLIST), parasitics $::env(CHECK_SPEF)"

# Design with the shard's timing view of this corner
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_liberty $::env(CHECK_SHARD_LIB)
read_verilog $::env(CHECK_NETLIST)
link_design lli_top

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# Every net from the clock port to the shard pins must carry parasitics.
set trunk_nets {}
set pending [get_nets -of_objects [get_ports core_clk]]
for {set depth 0} {$depth < 8 && [llength $pending]} {incr depth} {
  set next {}
  foreach net $pending {
    lappend trunk_nets [get_full_name $net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_property $pin instance]
      if {[get_property $cell ref_name] eq "lli_shard"} continue
      if {![regexp {^clock_(split|shard_[0-3]|delay_[0-9]+)$} [get_full_name $cell]]} continue
      lappend next {*}[get_nets -quiet -of_objects [get_pins -quiet [get_full_name $cell]/Y]]
    }
  }
  set pending $next
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  lappend failures "parasitic annotation report not parsed"
}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name] || [string match {\[*} $name]} continue
  dict set unannotated $name 1
}
foreach name $trunk_nets {
  set drivers [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
  lappend drivers {*}[get_ports -quiet -of_objects [get_nets $name] -filter "direction == input"]
  foreach driver $drivers {
    if {[dict exists $unannotated [get_full_name $driver]]} {
      lappend failures "trunk net $name has no parasitics"
    }
  }
}
say "trunk_slew: [llength $trunk_nets] trunk nets from the port: [join $trunk_nets {, }]"

# Slew and arrival per shard
proc figure {pin property} {
  set value [get_property $pin $property]
  if {$value eq "" || $value eq "INF" || $value eq "-INF" || ![string is double $value]} { return "" }
  return $value
}
say [format "trunk_slew: %-18s %-18s %10s %13s %14s" pin net "slew (ps)" "arrival (ps)" "way (ps)"]
set worst ""
foreach shard $shards {
  set pin [get_pins -quiet $shard/core_clk]
  if {![llength $pin]} {
    lappend failures "$shard/core_clk not found"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set slew [figure $pin slew_max]
  set arrival [figure $pin arrival_max_rise]
  if {$slew eq "" || $arrival eq ""} {
    lappend failures "$shard/core_clk has no clock slew or arrival"
    continue
  }
  if {![llength $net] || [get_full_name $net] ni $trunk_nets} {
    lappend failures "$shard/core_clk is not on the trunk from the port"
  }
  # Delay of the way alone, from its driver's input
  set way ""
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set input [get_pins -quiet [get_full_name [get_property $driver instance]]/A]
    if {[llength $input]} { set way [expr {$arrival - [figure $input arrival_max_rise]}] }
  }
  if {$way eq ""} {
    lappend failures "$shard/core_clk has no driver with an input A on its net"
    continue
  }
  say [format "trunk_slew: %-18s %-18s %10.1f %13.1f %14.1f" $shard/core_clk [get_full_name $net] $slew $arrival $way]
  if {$worst eq "" || $slew > [lindex $worst 0]} { set worst [list $slew $shard] }
}
if {$worst ne ""} {
  say [format "trunk_slew: largest slew %.1f ps at %s/core_clk" {*}$worst]
  if {$corner eq $limit_corner && [lindex $worst 0] > $limit} {
    lappend failures [format "slew %.1f ps at %s/core_clk over %s ps at %s" {*}$worst $limit $limit_corner]
  }
}

foreach failure $failures {
  say "trunk_slew: FAIL $failure"
}
if {[llength $failures]} {
  say "trunk_slew: FAIL ($corner)"
  close $report
  exit 1
}
say "trunk_slew: PASS ($corner)"
close $report
