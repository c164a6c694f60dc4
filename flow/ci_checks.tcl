# Landing checks on the stitched placement: constraints, macros and supplies

source [file dirname [info script]]/setup.tcl
read_db $build/scan_stitch.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Constraints that match nothing
# Each object query of the SDC is recorded when it comes back empty.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::original_$command
  proc $command {args} [string map [list @ $command] {
    set found [::original_@ {*}$args]
    if {![llength $found]} { lappend ::unmatched "@ $args" }
    return $found
  }]
}
read_flow_constraints
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}

# Unconstrained endpoints
estimate_parasitics -placement
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
if {[string trim $setup_report] ne ""} {
  lappend failures "check_setup:\n$setup_report"
}

# Macros: placed, fixed, inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && ![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and $other overlap"
    }
  }
  lappend boxes $name $box
}

# Supplies: every supply pin on its net, and both grids whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
# Cells are not yet on their rows after global placement, so the grid is judged alone.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid $net: $message"
  }
}

# Result
foreach failure $failures {
  puts "ci_checks: FAIL $failure"
}
if {[llength $failures]} {
  error "ci_checks: [llength $failures] failures"
}
puts "ci_checks: constraints, macros and supplies pass"

# Files for the early sign-off run and the equivalence check
# The checker compares against an RTL reference without the scan outputs, so they are
# taken off this copy of the netlist.
write_def $build/early.def
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $build/stitched.v
