# Netlist and estimated parasitics of a placed level, for checks that need the final files

set platform $::env(PLATFORM_DIR)
set def $::env(CHECK_DEF)
set netlist $::env(CHECK_NETLIST)
set spef $::env(CHECK_SPEF)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $def

# A net named like a port it is not on would be read back as that port's net.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    $net rename "[regsub -all {[][]} [$net getName] _]inner"
  }
}

# Wire values of the platform, as the flow estimates them
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $spef
if {![file exists $spef] || [file size $spef] == 0} {
  error "export_placed: no parasitics written to $spef"
}

write_verilog $netlist
puts "export_placed: $netlist and $spef from $def (estimated from placement)"
