# Detailed route

source [file dirname [info script]]/setup.tcl
read_db $build/groute.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

set_thread_count $::env(THREADS)
keep_trunk_layers
keep_block_output_layers
detailed_route -output_drc $build/reports/route.drc.rpt -bottom_routing_layer M1 \
  -top_routing_layer [lindex [split $signal_layers -] end]

check_antennas
write_checkpoint_files route
