# Power of a layout stage on a recorded workload activity, at the typical corner, as an
# instance table for scripts/power_breakdown.py
#
# Environment: POWER_DEF (stage DEF), POWER_LEFS (macro LEFs), POWER_LIBS (Liberty files),
# POWER_SDC (the
# level's functional constraints), POWER_ACTIVITY (pin activity of an earlier sign-off run
# on the same workload), POWER_TABLE (output). Wires are estimated from placement.
# A pin that the activity file names takes its recorded activity, except an SRAM clock pin
# behind a clock gate, whose activity follows from the recorded duty of the macro's enable.
# Every other pin takes what the timer propagates. The run fails if fewer than 95% of the register and
# SRAM pins are annotated.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(POWER_LEFS) { read_lef $lef }
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_def $::env(POWER_DEF)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement

# SRAM clock pins behind a clock gate
set gated {}
foreach inst [get_cells -hierarchical *] {
  if {![string match fake* [get_property $inst ref_name]]} continue
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
        dict set gated [string map {\\ {} / .} [get_full_name $pin]] [get_full_name $pin]
      }
    }
  }
}
puts "power_estimate: [dict size $gated] SRAM clock pins behind a clock gate"

# Recorded activity
set handle [open $::env(POWER_ACTIVITY)]
set recorded 0
foreach line [split [read $handle] \n] {
  if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} continue
  set name [string map {\\ {}} $name]
  if {[dict exists $gated $name]} continue
  set activity($name) [list $density $duty]
  incr recorded
}
close $handle
if {!$recorded} { error "power_estimate: no activity read from $::env(POWER_ACTIVITY)" }

set annotated 0
set pins 0
set sequential 0
set sequential_annotated 0
set missing {}
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[get_nets -quiet -of_objects $pin] eq ""} continue
  incr pins
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set register [regexp {^(SDF|DFF|fake)} $master]
  if {$register && ![dict exists $gated $name]} { incr sequential }
  if {[info exists activity($name)]} {
    sta::set_power_pin_activity $pin {*}$activity($name)
    incr annotated
    if {$register} { incr sequential_annotated }
  } elseif {[llength $missing] < 5} {
    lappend missing $name
  }
}
# A gated SRAM clock makes one rising and one falling edge in each cycle that the macro's
# enable is high at the clock edge, so its activity follows from the enable's duty.
set enable_pins {clk ce_in rclk ren_in wclk wen_in}
set period [get_property [get_clocks core_clk] period]
dict for {name pin} $gated {
  set enable [regsub {[^.]+$} $name [dict get $enable_pins [lindex [split $name .] end]]]
  if {![info exists activity($enable)]} { error "power_estimate: no recorded activity for $enable" }
  set duty [lindex $activity($enable) 1]
  sta::set_power_pin_activity [get_pins $pin] [expr {2.0 * $duty / ($period * 1e-12)}] [expr {$duty / 2.0}]
}

foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[info exists activity($name)]} { sta::set_power_input_port_activity $port {*}$activity($name) }
}
puts [format "power_estimate: %d of %d connected pins annotated (%.1f%%), %d of %d register and SRAM pins" \
  $annotated $pins [expr {100.0 * $annotated / $pins}] $sequential_annotated $sequential]
puts "power_estimate: not annotated, for example: [join $missing {, }]"
# Buffers and repair cells differ between stages and take the propagated activity; the
# registers and SRAMs must match.
if {$sequential_annotated < 0.95 * $sequential} { error "power_estimate: too few register and SRAM pins annotated" }

# Instance table
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
dict for {name pin} $gated {
  puts "power_estimate: $name activity [get_property [get_pins $pin] activity]"
}
puts "power_estimate: wrote $::env(POWER_TABLE)"
