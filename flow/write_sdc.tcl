# Constraints of one mode as they apply to the routed level, for the hand-off

source [file dirname [info script]]/setup.tcl
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc constraints/$level.$::env(FLOW_MODE).sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $build/$level.spef
write_sdc -digits 3 $build/$level.$::env(FLOW_MODE).sdc
