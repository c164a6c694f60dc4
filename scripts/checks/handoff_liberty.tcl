# The top's Liberty view of one corner, loaded as a chip's timing session loads a block:
# one instance of lli_top in a netlist of its own, clocks on its ports

set corner $::env(CHECK_CORNER)
set views $::env(CHECK_VIEWS)
set work $::env(CHECK_WORK)
set report [open $::env(CHECK_REPORT) w]
set failures {}

proc say {line} {
  puts $line
  puts $::report $line
}
say "handoff_liberty: lli_top_$corner.lib from $views"

# View, with the kit's technology and the block's abstract so that the block is placed
# as well as timed
puts "handoff_liberty: reading the view"
read_lef $::env(CHECK_TECH_LEF)
read_lef $views/lli_top/lli_top.lef
read_liberty $views/lli_top/lli_top_$corner.lib
puts "handoff_liberty: view read"
set cell [get_lib_cells -quiet lli_top_$corner/lli_top]
if {![llength $cell]} {
  say "handoff_liberty: FAIL no cell lli_top in the view"
  exit 1
}

# Chip netlist around one instance, every pin of the block a port of the chip
set widths {}
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_property $pin name]
  if {$name in {VDD VSS}} continue
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    dict set widths $bus [expr {max([expr {[dict exists $widths $bus] ? [dict get $widths $bus] : 0}], $bit + 1)}]
    dict set directions $bus [get_property $pin direction]
  } else {
    dict set widths $name 0
    dict set directions $name [get_property $pin direction]
  }
}
set netlist [open $work/chip.v w]
puts $netlist "module chip ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
  set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $netlist "  [dict get $directions $name] $range$name;"
}
puts $netlist "  lli_top u_block ([join [lmap name [dict keys $widths] { format {.%s(%s)} $name $name }] {, }]);"
puts $netlist "endmodule"
close $netlist
read_verilog $work/chip.v
link_design chip

# Clock to a rising output, early and late
# The early times stand in the groups with an sdf_cond and the late ones in those without,
# so with the chip's clock propagated the early arrival must come first. With ideal clocks
# the session takes the view's minimum and maximum clock tree path off each, which gives
# the insertion delays back.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name reg_clk -period 20000 [get_ports reg_clk]
set outputs {core_clk drain_data[0] reg_clk cfg_ack}
foreach {clock output} $outputs {
  set_output_delay 0 -clock $clock [get_ports $output]
}

proc arrivals {output} {
  set late [find_timing_paths -rise_to [get_ports $output] -path_delay max]
  set early [find_timing_paths -rise_to [get_ports $output] -path_delay min]
  if {![llength $late] || ![llength $early]} { return {} }
  list [get_property $early arrival] [get_property $late arrival]
}
foreach {clock output} $outputs {
  set_propagated_clock [get_clocks $clock]
  set propagated [arrivals $output]
  unset_propagated_clock [get_clocks $clock]
  set ideal [arrivals $output]
  if {![llength $propagated] || ![llength $ideal]} {
    lappend failures "no path from $clock to $output"
    continue
  }
  lassign $propagated early late
  lassign $ideal ideal_early ideal_late
  set minimum [expr {$early - $ideal_early}]
  set maximum [expr {$late - $ideal_late}]
  say [format "handoff_liberty: %s to %s, early %.1f ps, late %.1f ps, insertion %.1f to %.1f ps" \
    $clock $output $early $late $minimum $maximum]
  if {$early >= $late} {
    lappend failures "the early arc to $output is not earlier than the late one"
  }
  if {$minimum <= 0 || $maximum < $minimum} {
    lappend failures "$clock has no clock tree path in the view"
  }
}

foreach failure $failures {
  say "handoff_liberty: FAIL $failure"
}
if {[llength $failures]} {
  say "handoff_liberty: FAIL ($corner)"
  close $report
  exit 1
}
say "handoff_liberty: PASS ($corner)"
close $report
