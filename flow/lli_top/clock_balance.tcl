# Balance of the top's two clock branches: the top's own registers and SRAMs against the
# registers inside the shards, whose clock the top sees only at the shards' clock pins.
# Sourced by the clock tree stage, which reports an estimate, and by the ECO round, which
# balances on the routed layout's extracted parasitics.
#
# A shard's registers sit behind its clock pin by the shard's insertion delay, which the
# shard's timing view gives as its earliest and latest clock tree paths against the slew at
# the pin. The view holds them without the constraints' late derate, which the top's own
# clock paths carry, so the centre of a shard's registers is taken as the late arrival at
# its pin plus the view's insertion delay under that derate.

# Late derate of the constraints (the plain set_timing_derate -late line)
proc late_derate {} {
  set sdc [open constraints/[lindex $::blocks 0].func.sdc]
  set derate ""
  while {[gets $sdc line] >= 0} {
    if {[regexp {^set_timing_derate -late ([0-9.]+)$} [string trim $line] -> value]} {
      set derate $value
    }
  }
  close $sdc
  if {$derate eq ""} {
    error "clock_balance: no plain late derate in the shard's constraints"
  }
  return $derate
}

# Shards and their clock pins, ordered by name
proc shard_clock_pins {} {
  set shards {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::blocks} { lappend shards $inst }
  }
  set shards [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $shards]
  lmap shard $shards { $shard findITerm core_clk }
}

# Insertion delay of a shard from its timing view, at the slew at its clock pin: the middle
# of its earliest and latest register, read from the rising clock tree path tables
proc shard_insertion {slew} {
  set view [open $::env(FLOW_BLOCK_VIEWS)/[lindex $::blocks 0]_SS.lib]
  set templates {}
  set template ""
  set kind ""
  set delays {}
  while {[gets $view line] >= 0} {
    if {[regexp {lu_table_template\((\S+)\)} $line -> template]} continue
    if {$template ne "" && [regexp {index_1\("([^"]+)"\)} $line -> index]} {
      dict set templates $template [split $index ,]
      set template ""
    } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> found]} {
      set kind $found
      set table ""
    } elseif {$kind ne "" && [regexp {cell_rise\((\S+)\)} $line -> name]} {
      set table $name
    } elseif {$kind ne "" && $table ne "" && [regexp {values\("([^"]+)"\)} $line -> values]} {
      dict set delays $kind [list [dict get $templates $table] [split $values ,]]
      set kind ""
    }
  }
  close $view
  if {![dict exists $delays min] || ![dict exists $delays max]} {
    error "clock_trunk: no clock tree path in the shard's view"
  }
  set insertion 0.0
  foreach kind {min max} {
    lassign [dict get $delays $kind] slews values
    set last [expr {[llength $slews] - 1}]
    if {$slew < [lindex $slews 0] || $slew > [lindex $slews $last]} {
      error "clock_trunk: slew $slew ps lies outside the shard view's table"
    }
    for {set index 1} {$index < $last && [lindex $slews $index] < $slew} {incr index} {}
    set low [lindex $slews [expr {$index - 1}]]
    set high [lindex $slews $index]
    set share [expr {($slew - $low) / ($high - $low)}]
    set insertion [expr {$insertion + [lindex $values [expr {$index - 1}]] * (1 - $share) + [lindex $values $index] * $share}]
  }
  expr {$insertion / 2}
}

# Centre of the top's register and SRAM clock arrivals: the middle of the earliest and the
# latest, as the skew budget counts it
proc top_register_centre {} {
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] ni $::blocks} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}
}

# Centre of the shards' registers: the mean over the shards of the late arrival at the clock
# pin and the derated insertion behind it (slow corner, the view's)
proc shard_register_centre {} {
  set derate [late_derate]
  set sum 0.0
  set pins [shard_clock_pins]
  foreach iterm $pins {
    set pin [get_pins [[$iterm getInst] getName]/core_clk]
    set slew [get_property $pin slew_max]
    set insertion [expr {[shard_insertion $slew] * $derate}]
    puts [format "clock_balance: %s slew %.1f ps, arrival %.1f ps, insertion %.1f ps" [get_full_name $pin] $slew \
      [get_property $pin arrival_max_rise] $insertion]
    set sum [expr {$sum + [get_property $pin arrival_max_rise] + $insertion}]
  }
  expr {$sum / [llength $pins]}
}

# A delay buffer in front of the given input pins, beside the cell of the first of them; the
# legalizer of the ECO round gives it its site.
proc delay_buffer {name iterms} {
  set master [[ord::get_db] findMaster $::clock_delay_buffer]
  set block [ord::get_db_block]
  set input [[lindex $iterms 0] getNet]
  lassign [[[lindex $iterms 0] getInst] getLocation] x y
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {max(0, $x - [$master getWidth])}] $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  set held [$input isDoNotTouch]
  $input setDoNotTouch 0
  [$inst findITerm A] connect $input
  $input setDoNotTouch $held
  [$inst findITerm Y] connect $net
  # The trunk's drivers are dont_touch from the clock tree stage on, and stay so.
  foreach iterm $iterms {
    set sink [$iterm getInst]
    set held [$sink isDoNotTouch]
    $sink setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $sink setDoNotTouch $held
  }
  set_dont_touch [get_cells $name]
  set_dont_touch [get_nets ${name}_out]
  return $inst
}

# SRAM row balanced on the routed layout
# The clock tree stage picks the row's tap from the nets of the tree, in steps of a tree
# level (40 to 60 ps). Where the SRAMs' mean arrival still lies more than the tolerance
# before the centre of the top's other registers, delay buffers go in front of the row's
# drivers one at a time. Returns the number of buffers.
proc balance_routed_sram_row {} {
  set block [ord::get_db_block]
  set heads {}
  for {set index 0} {[set row [$block findInst clkbuf_sram_row_$index]] ne "NULL"} {incr index} {
    lappend heads [$row findITerm A]
  }
  if {![llength $heads]} { return 0 }
  proc row_distance {} {
    set srams {}
    set others {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
      set master [get_property [get_property $pin instance] ref_name]
      if {$master in $::blocks} continue
      if {$master in $::srams} {
        lappend srams [get_property $pin arrival_max_rise]
      } else {
        lappend others [get_property $pin arrival_max_rise]
      }
    }
    set sum 0.0
    foreach arrival $srams { set sum [expr {$sum + $arrival}] }
    expr {([tcl::mathfunc::min {*}$others] + [tcl::mathfunc::max {*}$others]) / 2 - $sum / [llength $srams]}
  }
  set distance [row_distance]
  puts [format "clock_balance: routed, SRAMs %.1f ps before the centre of the top's other registers" $distance]
  set count 0
  while {$distance > $::clock_branch_tolerance && $count < $::clock_branch_max_delays} {
    set inst [delay_buffer clock_row_delay_$count $heads]
    set heads [list [$inst findITerm A]]
    set after [row_distance]
    puts [format "clock_balance: clock_row_delay_%d ahead of the SRAM row, SRAMs %.1f ps before the centre" $count $after]
    if {abs($after) >= abs($distance)} {
      error "clock_balance: clock_row_delay_$count leaves the SRAM row no closer"
    }
    set distance $after
    incr count
  }
  puts "clock_balance: $count delay buffers ahead of the SRAM row"
  return $count
}

# Branches balanced on the routed layout
# The distance between the centres is measured at the slow corner. Within the tolerance
# nothing is added. Beyond it, delay buffers go in front of the earlier branch one at a
# time, at the root of the top's tree or ahead of the shards' splitter, so that the four
# ways to the shards stay plain wire and alike, until the distance is within the tolerance
# or a buffer would leave it larger. Returns the number of buffers.
proc balance_routed_branches {} {
  set distance [expr {[top_register_centre] - [shard_register_centre]}]
  puts [format "clock_balance: routed, top registers %.1f ps after the shards' (tolerance %.1f ps)" \
    $distance $::clock_branch_tolerance]
  set block [ord::get_db_block]
  dict set heads shards [list [[$block findInst clock_split] findITerm A]]
  dict set heads top [lmap iterm [[[[$block findInst clock_top] findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else continue
  }]
  set count 0
  while {abs($distance) > $::clock_branch_tolerance && $count < $::clock_branch_max_delays} {
    set branch [expr {$distance > 0 ? "shards" : "top"}]
    set inst [delay_buffer clock_delay_$count [dict get $heads $branch]]
    dict set heads $branch [list [$inst findITerm A]]
    set after [expr {[top_register_centre] - [shard_register_centre]}]
    puts [format "clock_balance: clock_delay_%d ahead of the %s branch, top registers %.1f ps after the shards'" \
      $count $branch $after]
    if {abs($after) >= abs($distance)} {
      error "clock_balance: clock_delay_$count leaves the branches no closer"
    }
    set distance $after
    incr count
  }
  if {abs($distance) > $::clock_branch_tolerance} {
    error [format "clock_balance: %.1f ps apart after %d delay buffers" $distance $count]
  }
  puts "clock_balance: $count delay buffers"
  return $count
}
