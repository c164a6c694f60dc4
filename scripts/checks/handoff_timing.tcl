# The top's hand-off views read as integration reads them: netlist, the shard's timing
# view, parasitics and the mode's constraints, without the DEF. One mode and corner a session.

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set views $::env(CHECK_VIEWS)
set report [open $::env(CHECK_REPORT) w]
set failures {}

proc say {line} {
  puts $line
  puts $::report $line
}
say "handoff_timing: lli_top, mode $mode, corner $corner, views in $views"

# Design
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_liberty $views/lli_shard/lli_shard_$corner.lib
read_verilog $views/lli_top/lli_top.v
link_design lli_top

set empty 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {![llength [get_lib_cells -quiet */$master]]} { incr empty }
}
if {$empty} {
  lappend failures "$empty instances have no timing view"
}

# Constraints, then parasitics
read_sdc $views/lli_top/lli_top.$mode.sdc
read_spef $views/lli_top/lli_top.spef

# Every driver with a load must be annotated. Open outputs (a carry that nothing reads) are
# listed by the report too, and are left out here.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts $report $annotation
set unannotated 0
set open_outputs 0
set counted 0
foreach line [split $annotation "\n"] {
  if {[regexp {Found (\d+) (partially )?unannotated drivers} $line]} { incr counted }
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports -quiet $name] }
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] : 0}]
  if {$loads} { incr unannotated } else { incr open_outputs }
}
if {$counted != 2} {
  lappend failures "the annotation report was not read"
} elseif {$unannotated} {
  lappend failures "$unannotated loaded drivers without parasitics"
}

# Slack
set setup [worst_slack -max]
set hold [worst_slack -min]
say [format "handoff_timing: setup WNS %.1f ps, hold WNS %.1f ps" $setup $hold]
say "handoff_timing: $unannotated loaded drivers without parasitics, $open_outputs open outputs left out"
with_output_to_variable paths { report_checks -path_delay min_max -digits 1 }
puts $report $paths

foreach failure $failures {
  say "handoff_timing: FAIL $failure"
}
if {[llength $failures]} {
  say "handoff_timing: FAIL ($mode $corner)"
  close $report
  exit 1
}
say "handoff_timing: PASS ($mode $corner)"
close $report
