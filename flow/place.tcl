# Global placement, timing driven at the slow corner

source [file dirname [info script]]/setup.tcl
read_db $build/scan_swap.odb
read_flow_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Padding
# One site each side of every scan flop and of every cell with five or more signal pins.
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} continue
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
    }
    if {$signal_pins >= 5 || [string match SDFH* [$master getName]]} {
      lappend padded_masters [$master getName]
    }
  }
}
set_placement_padding -masters $padded_masters -left 1 -right 1

# Pins follow a first placement
global_placement -skip_io -density $place_density
if {$level eq "lli_shard"} {
  place_pins -hor_layers M4 -ver_layers $pin_layer
}

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max > $build/reports/place.rpt
report_tns >> $build/reports/place.rpt

write_checkpoint_files place
