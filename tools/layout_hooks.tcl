# Layout tool commands behind the flow's own procs, for settings that OpenROAD has no command for

# Routing layers of given nets, kept through global and detailed route and later repairs
proc route_nets_on_layers {nets layers} {
  if {![llength $nets]} return
  set_net_routing -layers $layers $nets
}

# Nets routed to the length of the longest of them, within a tolerance in microns
# Matching alone lets a net stay at its straight length where the longest one is short of
# its own straight length as well, so each net is also given the longest straight way
# from a driver to a load as its least length.
proc route_nets_matched {nets tolerance} {
  if {![llength $nets]} return
  set block [ord::get_db_block]
  set longest 0
  foreach net $nets {
    set driver ""
    set loads {}
    foreach iterm [[$block findNet [get_full_name $net]] getITerms] {
      set box [$iterm getBBox]
      set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[$iterm isOutputSignal]} { set driver $point } else { lappend loads $point }
    }
    if {$driver eq ""} continue
    foreach load $loads {
      set length [expr {abs([lindex $load 0] - [lindex $driver 0]) + abs([lindex $load 1] - [lindex $driver 1])}]
      set longest [expr {max($longest, $length)}]
    }
  }
  set_net_routing -match_length $tolerance $nets
  set_net_routing -min_length [expr {double($longest) / [$block getDbUnitsPerMicron]}] $nets
}

# A built clock tree evened out by its skew alone, data paths aside
proc even_clock_tree {max_skew} {
  repair_clock_tree -no_timing -judge_by skew -max_skew $max_skew
}

# Extraction of the wires drawn so far, while the other nets have no wire yet
proc extract_drawn_wires {rules} {
  extract_parasitics -ext_model_file $rules -allow_connection_faults
}

# Extraction for the repairs of the ECO round
proc extract_for_repair {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# Extraction that keeps every coupling, also between layers, as a coupling of its pair of nets
proc extract_coupled_wires {rules} {
  extract_parasitics -ext_model_file $rules -coupling_threshold 0 -pairs
}
