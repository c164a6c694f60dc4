# Copy of a gate netlist for simulation with the kit's cell models
#
# The kit models exist for RVT alone, so every cell takes its RVT model, which has the same
# function. Register outputs get 10 ps of delay: the models' flops switch in zero time, and
# a register behind a clock buffer or gate would otherwise take its neighbour's new value in
# the same edge.

lassign $argv source target
set text [read [open $source]]
set text [regsub -all {(_ASAP7_75t_)(L|SL)\M} $text {\1R}]

set register {\n\s*(?:SDF|DFF|DHL|DLL)[A-Za-z0-9_]*\s+(?:\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\(}
set delayed 0

proc delay_registers {body} {
  global register delayed
  set result ""
  set wires ""
  set assigns ""
  set position 0
  while {[regexp -indices -start $position $register $body match]} {
    set start [lindex $match 0]
    set end [string first ";" $body [lindex $match 1]]
    append result [string range $body $position [expr {$start - 1}]]
    set instance [string range $body $start $end]
    if {[regexp {\.(QN?)\(([^()]*)\)} $instance -> pin net] && [string trim $net] ne ""} {
      set wire "\\sim_delay_$delayed "
      set instance [regsub {\.(QN?)\([^()]*\)} $instance ".$pin\($wire\)"]
      append wires " wire $wire;\n"
      append assigns " assign #0.01 $net = $wire;\n"
      incr delayed
    }
    append result $instance
    set position [expr {$end + 1}]
  }
  append result [string range $body $position end]
  set header [string first ";" $result]
  set result "[string range $result 0 $header]\n$wires[string range $result [expr {$header + 1}] end]"
  regsub {endmodule\s*$} $result "$assigns\nendmodule\n"
}

set output ""
set position 0
foreach range [regexp -all -inline -indices {(?:^|\n)module\s.*?\nendmodule} $text] {
  lassign $range start end
  append output [string range $text $position [expr {$start - 1}]]
  append output [delay_registers [string range $text $start $end]]
  set position [expr {$end + 1}]
}
append output [string range $text $position end]

set out [open $target w]
puts $out "`timescale 1ns/1ps"
puts -nonewline $out $output
close $out
puts "sim_netlist: $target, $delayed register outputs delayed"
