# Victim nets of the glitch screen and the timer's figures of every net, one corner a session

source [file dirname [info script]]/../../flow/setup.tcl
read_db $build/final.odb
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

set clocks $::env(CHECK_CLOCKS)
set table [open $::env(CHECK_TABLE) w]
set victims [dict create]
proc record {args} {
  puts $::table [join $args "\t"]
  if {[lindex $args 0] eq "victim"} { dict set ::victims [lindex $args 3] 1 }
}
record level $level
record corner $corner
record clocks {*}$clocks

# Clock networks
# Each clock is followed from its port through buffers, inverters and the clock pins of clock
# gates, as the library cells declare them, and ends at any other pin.
proc trace_clock {port} {
  set nets {}
  set sinks [dict create]
  set pending [get_nets -of_objects [get_ports $port]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set name [get_full_name $net]
    if {[dict exists $nets $name]} continue
    dict set nets $name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_property $pin instance]
      set through [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
      if {[get_property $cell is_clock_gate] && [get_property [get_property $pin liberty_port] is_clock]} {
        set through 1
      }
      if {$through} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if {[llength $next]} { lappend pending $next }
        }
        continue
      }
      if {[get_property $cell ref_name] in $::blocks} {
        set kind block
      } elseif {[get_property $cell is_memory] || [get_property $cell is_macro]} {
        set kind macro
      } elseif {[get_property $pin is_register_clock]} {
        set kind register
      } else {
        set kind other
      }
      dict lappend sinks $kind [get_full_name $pin]
    }
  }
  return [list [dict keys $nets] $sinks]
}

foreach clock $clocks {
  lassign [trace_clock $clock] nets sinks
  foreach name $nets {
    record victim clock $clock $name
  }
  set counts {}
  foreach kind {register macro block other} {
    set pins [expr {[dict exists $sinks $kind] ? [dict get $sinks $kind] : {}}]
    record sinks $clock $kind [llength $pins]
    lappend counts "[llength $pins] $kind"
    if {$kind eq "other"} {
      foreach pin $pins { record other_sink $clock $pin }
    }
  }
  puts "glitch: $level $corner $clock [llength $nets] clock nets to [join $counts {, }] pins"

  # Every clock pin that the timer finds on this clock must lie on a traced net.
  set missed {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || [get_full_name $net] ni $nets} { lappend missed [get_full_name $pin] }
  }
  record missed $clock [llength $missed] [lindex $missed 0]
}

# Nets of the timing paths between two groups of objects
# The search is widened while any endpoint has as many paths as it may return, so that no
# path of the group is left out.
proc path_nets {from to} {
  for {set limit 1000} {$limit <= 100000} {set limit [expr {$limit * 10}]} {
    set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 10000000 \
      -endpoint_path_count $limit -unique_paths_to_endpoint]
    set per_endpoint [dict create]
    set nets [dict create]
    foreach end $ends {
      dict incr per_endpoint [get_full_name [get_property $end endpoint]]
      foreach point [get_property $end points] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {[llength $net]} { dict set nets [get_full_name $net] 1 }
      }
    }
    set most [tcl::mathfunc::max 0 {*}[dict values $per_endpoint]]
    if {$most < $limit} {
      return [list [dict keys $nets] [llength $ends] [dict size $per_endpoint]]
    }
  }
  error "an endpoint from $from to $to has 100000 paths or more"
}

# Crossings between clocks
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch eq $capture} continue
    lassign [path_nets [get_clocks $launch] [get_clocks $capture]] nets paths endpoints
    foreach name $nets {
      record victim crossing $launch>$capture $name
    }
    record crossing $launch>$capture $paths $endpoints [llength $nets]
    puts "glitch: $level $corner $launch to $capture $paths paths to $endpoints endpoints on [llength $nets] nets"
  }
}

# Synchronizers
# lli_sync2 keeps its two stages as the registers first and q under the instance's name.
set stages [dict create]
foreach cell [all_registers] {
  if {[regexp {^(.+)\.(first|q)\$} [get_full_name $cell] -> instance stage]} {
    dict set stages $instance $stage $cell
  }
}
set synchronizers 0
dict for {instance pair} $stages {
  if {![dict exists $pair first] || ![dict exists $pair q]} continue
  incr synchronizers
  lassign [path_nets [dict get $pair first] [dict get $pair q]] nets paths
  foreach name $nets {
    record victim sync $instance $name
  }
  record sync $instance $paths [llength $nets]
}
record synchronizers $synchronizers
puts "glitch: $level $corner $synchronizers synchronizers"

# Port drivers as the constraints give them
set driving_cells [dict create]
set source [open $::env(CHECK_SDC)]
while {[gets $source line] >= 0} {
  if {![regexp {^set_driving_cell .*-lib_cell\s+(\S+)} $line -> lib_cell]} continue
  if {[regexp {\[get_ports \{([^\}]+)\}\]} $line -> names] || [regexp {\[get_ports ([^\]\{]+)\]} $line -> names]} {
    foreach name $names { dict set driving_cells $name $lib_cell }
  } elseif {[string match {*\[all_inputs\]*} $line]} {
    foreach port [all_inputs] { dict set driving_cells [get_full_name $port] $lib_cell }
  }
}
close $source

# Driver, library and slews of every net
# A driver whose function is a constant never switches. The slews are the driver's own,
# fastest of rise and fall for an aggressor, both for a victim.
proc net_figures {} {
  set figures [dict create]
  foreach net [get_nets *] {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    set name [get_full_name $net]
    if {[llength $drivers] + [llength $ports] != 1} {
      dict set figures $name [list [expr {[llength $drivers] + [llength $ports]}] - - - - - - -]
      continue
    }
    if {[llength $drivers]} {
      set driver $drivers
      set port [get_property $driver liberty_port]
      if {$port eq ""} {
        set library -
        set state switching
      } else {
        set library [get_property [get_property $port lib_cell] filename]
        set state [expr {[get_property $port function] in {0 1} ? "constant" : "switching"}]
      }
    } else {
      set driver $ports
      set lib_cell [expr {[dict exists $::driving_cells $name] ? [dict get $::driving_cells $name] : ""}]
      set cells [get_lib_cells -quiet */$lib_cell]
      set library [expr {[llength $cells] ? [get_property [lindex $cells 0] filename] : "-"}]
      set state switching
    }
    set rise [get_property $driver slew_max_rise]
    set fall [get_property $driver slew_max_fall]
    set fastest [expr {min([get_property $driver slew_min_rise], [get_property $driver slew_min_fall])}]
    dict set figures $name [list 1 [get_full_name $driver] $library $state $fastest $rise $fall \
      [get_property $net wire_capacitance]]
  }
  return $figures
}

# Figures from the sign-off parasitics, then from the coupled extraction
# Victims are timed on the coupled extraction, whose totals the screen divides by. Its wire
# nets are not in the design and are left out by the reader with a warning each.
set signoff [net_figures]
read_spef $::env(CHECK_COUPLED_SPEF)
set coupled [net_figures]

# Load pin capacitance of the victims, the lower end of the timer's range
foreach name [dict keys $victims] {
  with_output_to_variable text { report_net -digits 4 [get_nets [string map {[ \\[ ] \\]} $name]] }
  if {[regexp {Pin capacitance: ([0-9.]+)} $text -> pin_cap]} {
    record pin_cap $name $pin_cap
  } else {
    record pin_cap $name -
  }
}

# Net table
dict for {name figures} $coupled {
  lassign $figures drivers driver library state fastest rise fall wire_cap
  set signoff_fastest [lindex [dict get $signoff $name] 4]
  record net $name $drivers $driver $library $state $signoff_fastest $fastest $rise $fall $wire_cap
}
record end
close $table
puts "glitch: $level $corner [dict size $coupled] nets, [dict size $victims] victims"
