# Stage-by-stage core_clk paths of the flat top to its SRAMs and extreme registers, one corner a session

set corner $::env(CHECK_CORNER)
set shards {u_shard0 u_shard1 u_shard2 u_shard3}
set extra_sinks [expr {[info exists ::env(CHECK_SINKS)] ? $::env(CHECK_SINKS) : ""}]

set report [open $::env(CHECK_REPORT) w]
proc say {line} {
  puts $line
  puts $::report $line
}
say "clock_paths: lli_top, corner $corner"
say "clock_paths: netlists $::env(CHECK_SHARD_NETLIST) $::env(CHECK_TOP_NETLIST)"
say "clock_paths: parasitics $::env(CHECK_SHARD_SPEF) $::env(CHECK_TOP_SPEF)"

# Design
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_SHARD_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design lli_top

# Constraints and parasitics as in flat_timing.tcl
# Read one corner's Liberty alone in a session. With two corners loaded the clock
# latencies came out mixed.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
foreach master $::env(CHECK_SRAMS) {
  set lib_cells [get_lib_cells -quiet */$master]
  if {![llength $lib_cells]} continue
  set_timing_derate -cell_delay -early 0.90 $lib_cells
  set_timing_derate -cell_delay -late 1.10 $lib_cells
}
read_spef $::env(CHECK_TOP_SPEF)
foreach shard $shards {
  read_spef -path $shard $::env(CHECK_SHARD_SPEF)
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} { return "" }
  return $value
}

proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} { return "" }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers]} { return [lindex $drivers 0] }
  return [lindex [get_ports -quiet -of_objects $net -filter "direction == input"] 0]
}

# The clock input of a driving cell: A of a buffer, CLK of a clock gate
proc clock_input {driver} {
  set cell [get_full_name [get_property $driver instance]]
  foreach name {A CLK} {
    set pin [get_pins -quiet "$cell/$name"]
    if {[llength $pin] && [arrival $pin] ne ""} { return $pin }
  }
  return ""
}

# Stages from the port to a clock pin, each as driver pin, cell input pin and load pin
proc clock_path {sink} {
  set stages {}
  set load $sink
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $load]
    if {$driver eq ""} break
    if {[string first / [get_full_name $driver]] < 0} {
      set stages [linsert $stages 0 [list $driver "" $load]]
      break
    }
    set input [clock_input $driver]
    set stages [linsert $stages 0 [list $driver $input $load]]
    if {$input eq ""} break
    set load $input
  }
  return $stages
}

proc fanout {pin} {
  set net [get_nets -quiet -of_objects $pin]
  llength [get_pins -quiet -of_objects $net -filter "direction == input"]
}

proc print_path {title sink} {
  say ""
  say "clock_paths: $title [get_full_name $sink], arrival [format %.1f [arrival $sink]] ps"
  say [format "  %-3s %-40s %-22s %6s %7s %7s %7s %7s %7s" stage driver cell fanout "in" cell wire "slew" "out"]
  set cell_total 0.0
  set wire_total 0.0
  set index 0
  foreach stage [clock_path $sink] {
    lassign $stage driver input load
    set out [arrival $driver]
    if {$input eq ""} {
      set name [get_full_name $driver]
      set master port
      set in_arrival $out
    } else {
      set name [get_full_name [get_property $driver instance]]
      set master [get_property [get_property $driver instance] ref_name]
      set in_arrival [arrival $input]
    }
    set cell_delay [expr {$out - $in_arrival}]
    set wire_delay [expr {[arrival $load] - $out}]
    set cell_total [expr {$cell_total + $cell_delay}]
    set wire_total [expr {$wire_total + $wire_delay}]
    say [format "  %-3d %-40s %-22s %6d %7.1f %7.1f %7.1f %7.1f %7.1f" $index $name $master [fanout $driver] \
      $in_arrival $cell_delay $wire_delay [get_property $load slew_max] [arrival $load]]
    incr index
  }
  say [format "  total: cell %.1f ps, wire %.1f ps" $cell_total $wire_total]
}

# Top sinks of core_clk
set top_pins {}
set register_pins {}
set shard_arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set value [arrival $pin]
  if {$value eq ""} continue
  if {[regexp {^u_shard[0-3]/} [get_full_name $pin]]} {
    lappend shard_arrivals $value
    continue
  }
  lappend top_pins [list $value $pin]
  if {![regexp {^fake} [get_property [get_property $pin instance] ref_name]]} {
    lappend register_pins [list $value $pin]
  }
}
set top_pins [lsort -real -index 0 $top_pins]
set register_pins [lsort -real -index 0 $register_pins]

# Ranges and centres
set top_low [lindex $top_pins 0 0]
set top_high [lindex $top_pins end 0]
set shard_low [tcl::mathfunc::min {*}$shard_arrivals]
set shard_high [tcl::mathfunc::max {*}$shard_arrivals]
say [format "clock_paths: top %.1f to %.1f ps (%.1f ps), shards %.1f to %.1f ps (%.1f ps), centres %.1f ps apart" \
  $top_low $top_high [expr {$top_high - $top_low}] $shard_low $shard_high [expr {$shard_high - $shard_low}] \
  [expr {($top_low + $top_high - $shard_low - $shard_high) / 2}]]
say [format "clock_paths: top registers alone %.1f to %.1f ps (%.1f ps)" [lindex $register_pins 0 0] \
  [lindex $register_pins end 0] [expr {[lindex $register_pins end 0] - [lindex $register_pins 0 0]}]]

# SRAM clock pins, in name order
set sram_pins [lsort -command {apply {{a b} {string compare [get_full_name [lindex $a 1]] [get_full_name [lindex $b 1]]}}} \
  [lmap entry $top_pins { if {[regexp {^fake} [get_property [get_property [lindex $entry 1] instance] ref_name]]} { set entry } else continue }]]
foreach entry $sram_pins {
  lassign $entry value pin
  set leaf [driver_of $pin]
  set parent [driver_of [clock_input $leaf]]
  say [format "clock_paths: %-40s %7.1f ps, leaf %s, parent %s" [get_full_name $pin] $value \
    [get_full_name [get_property $leaf instance]] [get_full_name [get_property $parent instance]]]
}

# Paths
print_path "earliest top sink" [lindex $top_pins 0 1]
print_path "latest top sink" [lindex $top_pins end 1]
print_path "earliest top register" [lindex $register_pins 0 1]
print_path "latest top register" [lindex $register_pins end 1]
foreach entry $sram_pins {
  print_path "SRAM" [lindex $entry 1]
}
foreach name $extra_sinks {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} { print_path "sink" $pin } else { say "clock_paths: no pin $name" }
}

close $report
