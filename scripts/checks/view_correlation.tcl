# Shard timing views against flat timing of the routed top, one corner and one side a session

set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set pins_file $::env(CHECK_PINS)
set limit $::env(CHECK_LIMIT_PS)
set shards {u_shard0 u_shard1 u_shard2 u_shard3}
set failures {}

# The SRAM derates of both levels, as flat_timing.tcl gives them
proc derate_srams {} {
  foreach master $::env(CHECK_SRAMS) {
    set lib_cells [get_lib_cells -quiet */$master]
    if {![llength $lib_cells]} continue
    set_timing_derate -cell_delay -early 0.90 $lib_cells
    set_timing_derate -cell_delay -late 1.10 $lib_cells
  }
}

proc figure {object property} {
  set value [get_property $object $property]
  if {$value eq "" || $value eq "INF" || $value eq "-INF" || ![string is double -strict $value]} { return "" }
  return $value
}

# Latest or earliest of both edges at a pin, or "" where neither is timed
proc edge_time {pin kind side} {
  set values {}
  foreach edge {rise fall} {
    set value [figure $pin ${kind}_${side}_$edge]
    if {$value ne ""} { lappend values $value }
  }
  if {![llength $values]} { return "" }
  tcl::mathfunc::$side {*}$values
}

# Slack (ps) and check time (ps) of the worst path of one delay type that ends at or runs
# through a pin, or {} where no checked path does
proc worst_check {direction pin delay} {
  set ends [find_timing_paths -$direction $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  foreach end $ends {
    if {![$end is_check]} continue
    return [list [expr {[$end slack] * 1e12}] [expr {[$end margin] * 1e12}] [get_full_name [$end pin]]]
  }
  return {}
}

proc shard_pins {shard direction} {
  lsort -dictionary [lmap pin [get_pins -of_objects [get_cells $shard] -filter "direction == $direction"] {
    get_full_name $pin
  }]
}

proc port_name {pin} { string range $pin [string first / $pin]+1 end }

# Top with the shard views
# The top's side of every shard pin: the clock's arrival and slew, the worst check at each
# input, and the arrival at each output and at the top pins it drives. The view's check and
# arc times come from the timer as the top uses them, under the top's derates.
if {$side eq "view"} {
  foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
  read_liberty $::env(CHECK_VIEW)
  read_verilog $::env(CHECK_TOP_NETLIST)
  link_design lli_top
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  derate_srams
  read_spef $::env(CHECK_TOP_SPEF)

  set handle [open $pins_file w]
  foreach shard $shards {
    set clock_pin [get_pins $shard/core_clk]
    set values [list [figure $clock_pin arrival_max_rise] [figure $clock_pin arrival_min_rise] \
      [figure $clock_pin slew_max_rise] [figure $clock_pin slew_min_rise]]
    if {"" in $values} { error "view_correlation: no clock arrival or slew at $shard/core_clk" }
    puts $handle [list clock $shard {*}$values]

    foreach name [shard_pins $shard input] {
      if {[port_name $name] in {core_clk scan_en}} continue
      set pin [get_pins $name]
      puts $handle [list input $name [worst_check to $pin max] [worst_check to $pin min]]
    }

    set clock_late [lindex $values 0]
    set clock_early [lindex $values 1]
    foreach name [shard_pins $shard output] {
      set pin [get_pins $name]
      set late [edge_time $pin arrival max]
      set early [edge_time $pin arrival min]
      set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
      set load_names [lmap load $loads { get_full_name $load }]
      set load_late [lmap load $loads { edge_time $load arrival max }]
      set load_early [lmap load $loads { edge_time $load arrival min }]
      if {$late eq "" || $early eq "" || ![llength $loads] || "" in $load_late || "" in $load_early} {
        puts $handle [list output $name {}]
        continue
      }
      puts $handle [list output $name [list [expr {$late - $clock_late}] [expr {$early - $clock_early}] \
        $load_names [tcl::mathfunc::max {*}$load_late] [tcl::mathfunc::min {*}$load_early]]]
    }
  }
  close $handle
  puts "view_correlation: top side of the shard pins written to $pins_file"
  exit 0
}

# Flat top with the shard netlist and parasitics in every copy
if {$side ne "flat"} { error "view_correlation: CHECK_SIDE is view or flat, not $side" }
set report [open $::env(CHECK_REPORT) w]
proc say {line} {
  puts $line
  puts $::report $line
}
say "view_correlation: corner $corner, view $::env(CHECK_VIEW), clock mean $::env(CHECK_MEAN)"

foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_verilog $::env(CHECK_SHARD_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design lli_top
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
derate_srams
read_spef $::env(CHECK_TOP_SPEF)
foreach shard $shards {
  read_spef -path $shard $::env(CHECK_SHARD_SPEF)
}

# Derates of the top's constraints, which the top applies to the view's delay arcs
set sdc_text [read [set sdc_handle [open $::env(CHECK_SDC)]]]
close $sdc_handle
foreach kind {early late} {
  if {![regexp -line "^set_timing_derate -$kind (\[0-9.\]+)\\s*\$" $sdc_text -> derate($kind)]} {
    error "view_correlation: no plain -$kind derate in $::env(CHECK_SDC)"
  }
}

# Clock tree path tables of the view, rising edge
proc tree_tables {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set templates {}
  foreach {-> name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]+)"\)} $text] {
    dict set templates $name [split $index ,]
  }
  set tables {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $text -> template values] || ![dict exists $templates $template]} {
      error "view_correlation: no rising $kind clock tree path in $path"
    }
    dict set tables $kind [list [dict get $templates $template] [split $values ,]]
  }
  return $tables
}

proc interpolate {table point} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  if {$point < [lindex $index 0] || $point > [lindex $index $last]} {
    error "view_correlation: slew $point ps outside the view's table"
  }
  for {set at 1} {$at < $last && [lindex $index $at] < $point} {incr at} {}
  set low [lindex $index $at-1]
  set share [expr {($point - $low) / ([lindex $index $at] - $low)}]
  expr {[lindex $values $at-1] * (1 - $share) + [lindex $values $at] * $share}
}
set tables [tree_tables $::env(CHECK_VIEW)]

set mean_handle [open $::env(CHECK_MEAN)]
set mean_text [read $mean_handle]
close $mean_handle
if {![regexp {^mean_clock_arrival_ps ([0-9.]+) ([0-9.]+)\s*$} $mean_text -> ideal_mean port_mean]} {
  error "view_correlation: $::env(CHECK_MEAN) not parsed"
}

# Top side of the shard pins
set handle [open $pins_file]
set clocks {}
set inputs {}
set outputs {}
foreach line [split [read $handle] \n] {
  if {$line eq ""} continue
  switch -- [lindex $line 0] {
    clock { dict set clocks [lindex $line 1] [lrange $line 2 end] }
    input { dict set inputs [lindex $line 1] [lrange $line 2 end] }
    output { dict set outputs [lindex $line 1] [lindex $line 2] }
    default { error "view_correlation: line of $pins_file not parsed: $line" }
  }
}
close $handle
foreach shard $shards {
  if {![dict exists $clocks $shard]} { error "view_correlation: no clock of $shard in $pins_file" }
}
if {![dict size $inputs] || ![dict size $outputs]} { error "view_correlation: no input or no output in $pins_file" }

# Figures by port group: for each quantity the view's and the flat figure of the worst pin
# on each side, and the largest difference of any one pin
set rows {}
proc note {group quantity worst view flat} {
  set key [list $group $quantity]
  set difference [expr {$flat - $view}]
  if {![dict exists $::rows $key]} {
    dict set ::rows $key [list $view $flat $difference]
    return
  }
  lassign [dict get $::rows $key] view_worst flat_worst largest
  if {abs($difference) > abs($largest)} { set largest $difference }
  dict set ::rows $key [list [tcl::mathfunc::$worst $view_worst $view] [tcl::mathfunc::$worst $flat_worst $flat] $largest]
}

proc group_of {pin} {
  regsub {\[\d+\]$} [port_name $pin] {[*]} group
  return $group
}

# Clock: register arrivals from the pin, against the view's tables at the pin's slew
set clock_pins [all_registers -clock core_clk -clock_pins]
foreach shard $shards {
  lassign [dict get $clocks $shard] pin_late pin_early slew_late slew_early
  set late {}
  set early {}
  foreach pin $clock_pins {
    if {![string match $shard/* [get_full_name $pin]]} continue
    set arrival_late [figure $pin arrival_max_rise]
    set arrival_early [figure $pin arrival_min_rise]
    if {$arrival_late eq "" || $arrival_early eq ""} {
      lappend failures "[get_full_name $pin] has no clock arrival"
      continue
    }
    lappend late [expr {$arrival_late - $pin_late}]
    lappend early [expr {$arrival_early - $pin_early}]
  }
  if {![llength $late]} {
    lappend failures "no clock arrival inside $shard"
    continue
  }
  note core_clk "max clock tree path" max [expr {$derate(late) * [interpolate [dict get $tables max] $slew_late]}] \
    [tcl::mathfunc::max {*}$late]
  note core_clk "min clock tree path" min [expr {$derate(early) * [interpolate [dict get $tables min] $slew_early]}] \
    [tcl::mathfunc::min {*}$early]
  note core_clk "mean clock arrival" max $port_mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
}

# Inputs: the flat check through the pin differs from the view's check at the pin by the
# difference of their slacks, since both count from the same top launch and clock edge.
set untimed {}
dict for {name checks} $inputs {
  set pin [get_pins $name]
  foreach delay {max min} view_check $checks quantity {setup hold} {
    set flat_check [worst_check through $pin $delay]
    if {![llength $view_check] && ![llength $flat_check]} {
      lappend untimed "[port_name $name] $quantity"
      continue
    }
    if {![llength $view_check] || ![llength $flat_check]} {
      lappend failures "$name: $quantity timed on one side only"
      continue
    }
    lassign $view_check view_slack margin
    lassign $flat_check flat_slack
    note [group_of $name] $quantity max $margin [expr {$margin + $view_slack - $flat_slack}]
  }
}

# Outputs: the flat arrival at the top pins an output drives differs from the arrival
# through the view by what the view's clock-to-output arc misses.
dict for {name timing} $outputs {
  if {![llength $timing]} {
    lappend untimed "[port_name $name] clock to output"
    continue
  }
  lassign $timing view_late view_early load_names load_late load_early
  set loads [get_pins $load_names]
  set late [lmap load $loads { edge_time $load arrival max }]
  set early [lmap load $loads { edge_time $load arrival min }]
  if {"" in $late || "" in $early} {
    lappend failures "$name: a top pin it drives is not timed flat"
    continue
  }
  set group [group_of $name]
  note $group "max clock to output" max $view_late [expr {$view_late + [tcl::mathfunc::max {*}$late] - $load_late}]
  note $group "min clock to output" min $view_early [expr {$view_early + [tcl::mathfunc::min {*}$early] - $load_early}]
}
foreach item [lsort -unique $untimed] {
  say "view_correlation: not timed on either side: $item"
}

# Report
say "view_correlation: ps; difference is flat less view at each side's worst pin, any pin the largest at one pin"
say [format "view_correlation: %-18s %-20s %8s %8s %10s %8s" group quantity view flat difference "any pin"]
foreach key [lsort -dictionary -index 0 [lsort -index 1 [dict keys $rows]]] {
  lassign $key group quantity
  lassign [dict get $rows $key] view flat largest
  set difference [expr {$flat - $view}]
  say [format "view_correlation: %-18s %-20s %8.1f %8.1f %+10.1f %+8.1f" $group $quantity $view $flat $difference $largest]
  if {abs($difference) > $limit || abs($largest) > $limit} {
    lappend failures [format "%s %s: view %.1f ps, flat %.1f ps, a pin %+.1f ps apart" $group $quantity $view $flat $largest]
  }
}

foreach failure $failures {
  say "view_correlation: FAIL $failure"
}
if {[llength $failures]} {
  say "view_correlation: FAIL ($corner)"
  close $report
  exit 1
}
say "view_correlation: PASS ($corner)"
close $report
