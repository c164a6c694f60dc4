# Scan chains of a level's netlist, traced from each scan_in port to its scan_out port

set platform $::env(PLATFORM_DIR)
set level $::env(CHECK_LEVEL)
set failures {}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $level

set block [ord::get_db_block]

proc is_scan_flop {inst} { string match SDF* [[$inst getMaster] getName] }
proc is_flop {inst} { regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName] }

# Next element of a chain from a net: the one scan input it reaches, through buffers and
# inverters, with the inversions on the way
proc next_element {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inversions
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName] $inversions] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      }
    }
  }
  return $found
}

set chains {}
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match "scan_in\\\[*" [$bterm getName]]} continue
  $bterm getName
}]]
if {![llength $ports]} {
  lappend failures "no scan_in port"
}
set chained {}
foreach port $ports {
  regexp {\[(\d+)\]} $port -> chain
  set net [[$block findBTerm $port] getNet]
  set length 0
  set inversions 0
  set status ""
  while {$status eq ""} {
    if {$net eq "NULL"} { set status "ends on an open net after $length flops"; break }
    set found [next_element $net]
    set flops [lsearch -all -inline -index 0 $found flop]
    set outputs [lsearch -all -inline -index 0 $found port]
    if {[llength $flops] > 1} {
      set status "forks to [llength $flops] scan inputs after $length flops"
    } elseif {[llength $flops] == 1} {
      lassign [lindex $flops 0] kind inst steps
      if {[dict exists $chained [$inst getName]]} {
        set status "meets [$inst getName] twice"
        break
      }
      dict set chained [$inst getName] $chain
      incr length
      set inversions [expr {$inversions + $steps + 1}]
      set net [[$inst findITerm QN] getNet]
    } elseif {[lsearch -exact -index 1 $outputs "scan_out\[$chain\]"] >= 0} {
      set steps [lindex [lsearch -exact -inline -index 1 $outputs "scan_out\[$chain\]"] 2]
      set inversions [expr {$inversions + $steps}]
      set status ok
    } else {
      set status "reaches neither a scan input nor scan_out\[$chain\] after $length flops"
    }
  }
  if {$status eq "ok" && $length == 0} {
    set status "holds no flop"
  }
  puts [format "scan_trace: chain %d %s, %d flops, %s" $chain $status $length \
    [expr {$inversions % 2 ? "inverting" : "not inverting"}]]
  if {$status ne "ok"} {
    lappend failures "chain $chain $status"
  }
  lappend chains [list $chain $length [expr {$inversions % 2}]]
}

# Flops on no chain
set loose {}
foreach inst [$block getInsts] {
  if {[is_flop $inst] && ![dict exists $chained [$inst getName]]} {
    dict incr loose [[$inst getMaster] getName]
  }
}
set flop_count 0
foreach inst [$block getInsts] { if {[is_flop $inst]} { incr flop_count } }
puts "scan_trace: $flop_count flops, [dict size $chained] on chains"
dict for {master count} $loose {
  lappend failures "$count $master flops on no chain"
}

# Chain table for the testbench
set out [open $::env(CHECK_CHAINS) w]
puts $out "localparam int CHAINS = [llength $chains];"
puts $out "localparam int LENGTH \[CHAINS\] = '{[join [lmap chain $chains { lindex $chain 1 }] {, }]};"
puts $out "localparam bit INVERT \[CHAINS\] = '{[join [lmap chain $chains { lindex $chain 2 }] {, }]};"
close $out

foreach failure $failures {
  puts "scan_trace: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
