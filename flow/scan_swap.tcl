# Scan flops in place of plain flops

source [file dirname [info script]]/setup.tcl
read_db $build/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap
# SDFH keeps the plain flop's D, CLK and QN, so each flop is rebuilt under its own name
# with SE on scan_en. SI stays open until the chains are stitched after placement. Flops
# on a clock that no chain takes stay plain.
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name {SDFH\1} scan_name]} continue
  set clock [clock_root [$inst findITerm CLK]]
  if {![dict exists $scan_chains $clock]} {
    dict incr left $clock
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops swapped"
dict for {clock count} $left {
  puts "scan_swap: $count flops on $clock left out of the chains"
}

global_connect
write_checkpoint_files scan_swap
