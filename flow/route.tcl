# Detailed route

source [file dirname [info script]]/setup.tcl
read_db $build/groute.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

set_thread_count $::env(THREADS)
keep_trunk_layers
keep_block_output_layers
# Routing starts on M2, as in the platform's own flow, and M1 serves the pins only. The
# kit's deck holds V0 to the width of the M1 over it (rule V0.M1.AUX.3), which the router's
# rules do not know: an M1 jog of the router over a cell's V0 broke it in the top of run r26.
detailed_route -output_drc $build/reports/route.drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer [lindex [split $signal_layers -] end]

check_antennas
foreach fault [trunk_wire_faults [clock_trunk_nets] [layer_range $clock_layers]] {
  puts "route: trunk wire off its layers: $fault"
}
write_checkpoint_files route
