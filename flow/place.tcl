# Global placement, timing driven at the slow corner

source [file dirname [info script]]/setup.tcl
read_db $build/scan_swap.odb
read_flow_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

pad_listed_cells

# Pins follow a first placement
global_placement -skip_io -density $place_density
if {$level eq "lli_shard"} {
  place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance $pin_min_distance
}

# Registers far from their pins are moved to them and held there through the timing-driven
# placement, then set free again so that legalization can move them a little.
set port_registers {}
set port_script $flow_dir/$level/port_registers.tcl
if {[file exists $port_script]} {
  source $port_script
}

global_placement -timing_driven -density $place_density
foreach inst $port_registers {
  $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
report_worst_slack -max > $build/reports/place.rpt
report_tns >> $build/reports/place.rpt

source $flow_dir/spares.tcl

write_checkpoint_files place
