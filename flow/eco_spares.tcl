# Metal-only change: spare cells rewired as flow/eco_plan.py wrote, touched nets unrouted

source [file dirname [info script]]/setup.tcl
read_db $::env(ECO_START)

set block [ord::get_db_block]

proc eco_take {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco: spare $name not found" }
  if {![string match spare_* $name]} { error "eco: $name is not a spare" }
  $inst setDoNotTouch 0
  lappend ::taken $name
}

proc eco_new_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
  odb::dbNet_create $::block $name
}

# A pin taken off a net leaves the old net touched too, since its wire reached that pin.
proc eco_connect {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { error "eco: instance $inst_name not found" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin" }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} { error "eco: net $net_name not found" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  incr ::connections
}

# Rewiring
set taken {}
set connections 0
source $::env(ECO_PLAN)
puts "eco: [llength $taken] spares taken, $connections pins connected"

# The touched nets lose their wires, and the router gives them new ones.
set touched 0
set source [open $::env(ECO_NETS)]
foreach name [split [string trim [read $source]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco: touched net $name not found" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr touched
}
close $source
puts "eco: $touched touched nets unrouted"

# No cell added, removed or moved
set cells 0
foreach inst [$block getInsts] { incr cells }
puts "eco: $cells cells"

write_db $build/eco_logic.odb
write_def $build/eco_logic.def
