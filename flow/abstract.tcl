# Abstract of the routed shard: LEF, and a timing view of one corner per session
# Timing views are written one corner a session, because a session with several corners
# gives the fast view the slow clock-to-output and hides hold misses at the top.

source [file dirname [info script]]/setup.tcl
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $build/abstract.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $build/$level.spef

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
