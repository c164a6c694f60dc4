# Scan chains stitched by location after the first global placement

source [file dirname [info script]]/setup.tcl
read_db $build/place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_of_bterm {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A net that nothing reads any more, with the buffers and ties that only fed it
proc remove_unread {net} {
  if {[llength [$net getBTerms]]} return
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    set driver $iterm
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} return
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs { remove_unread $input }
}

# Start of a chain: the chain of a hardened block where one feeds the scan_out port, found
# through any buffers, else the scan_in port
proc chain_head {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[$inst isBlock]} { return $net }
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  net_of_bterm "scan_in\[$chain\]"
}

# A synchronizer's first stage must not end a chain.
proc first_stage {inst} {
  regexp {sync[^/.]*[./]first(\[|\$|_reg|$)} [$inst getName]
}

# Scan flops by clock, in a serpentine order of bands 5.4 um high
set band [expr {round(5.4 * $dbu)}]
set by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend by_clock [clock_root [$inst findITerm CLK]] [list $row $key $inst]
}

# Chains
# Each clock takes its own run of chains, numbered in the order of the settings, and
# splits its flops evenly among them in serpentine order.
dict for {clock entries} $by_clock {
  puts "scan_stitch: [llength $entries] scan flops on $clock"
  if {![dict exists $scan_chains $clock]} {
    error "scan_stitch: scan flops on $clock, which has no chains"
  }
}
set chains {}
dict for {clock chain_count} $scan_chains {
  if {![dict exists $by_clock $clock]} {
    error "scan_stitch: no scan flops on $clock"
  }
  set ordered [lmap entry [lsort -command {apply {{a b} {
    if {[lindex $a 0] != [lindex $b 0]} { return [expr {[lindex $a 0] - [lindex $b 0]}] }
    expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1]}
  }}} [dict get $by_clock $clock]] { lindex $entry 2 }]
  set count [llength $ordered]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $count / $chain_count}]
    set last [expr {($chain + 1) * $count / $chain_count - 1}]
    set flops [lrange $ordered $first $last]
    while {[first_stage [lindex $flops end]]} {
      set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
    }
    lappend chains $flops
  }
}

# Stitch
set report [open $build/reports/scan_chains.rpt w]
set chain 0
foreach flops $chains {
  set previous [chain_head $chain]

  # A shard's chain output keeps the net of the port that it fed in the RTL. That net is
  # renamed, because the netlist writer would otherwise give it the port's name as well.
  if {[$previous getName] eq "scan_out\[$chain\]"} {
    $previous rename "scan_link_$chain"
  }
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
    $scan_input connect $previous
    set previous [output_net $inst QN]
  }

  # The port's old net carried the RTL's tie-off, whose cells go with it.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    remove_unread $old_net
  }
  $out_port connect $previous

  # The last flop's output net takes the port's name, so that the netlist needs no assign
  # and names the net as the parasitics and the constraints do.
  if {[$previous getName] ne [$out_port getName]} {
    if {[$block findNet [$out_port getName]] ne "NULL"} {
      error "scan_stitch: a net named [$out_port getName] is left over"
    }
    $previous rename [$out_port getName]
  }

  puts $report "chain $chain [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
  incr chain
}
close $report

write_checkpoint_files scan_stitch
