# Shard floorplan: square core, bank columns, bloom regfiles and south-edge pins

source [file dirname [info script]]/../setup.tcl

# Design
read_lef [technology_lef]
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $srams {
  read_lef $platform/lef/$macro.lef
}
read_verilog $build/synth.v
link_design $level
read_flow_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Core size
# Utilization counts cells and macros after scan insertion, so each flop is counted at the
# size of the scan flop that will replace it.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [$master getName] {SDFH\1} scan_name]} {
    set master [$db findMaster $scan_name]
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set side [expr {sqrt($area / $utilization)}]
set core_width [expr {ceil($side / $site_width) * $site_width}]
set core_height [expr {ceil($side / $row_height) * $row_height}]
# A level whose outline is released keeps it, and the starting utilization follows.
if {[info exists core_size]} {
  lassign $core_size core_width core_height
}
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set die_width [expr {$core_right + $core_margin}]
set die_height [expr {$core_top + $core_margin}]
puts [format "floorplan: cells and macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, starting utilization %.2f%%" \
  $area $core_width $core_height $die_width $die_height [expr {100 * $area / $core_width / $core_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# Macros found by master, in name order
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}
set banks [instances_of fakeram_256x64]
set regfiles [instances_of fakeregfile_128x64]
if {[llength $banks] != 4 || [llength $regfiles] != 2} {
  error "floorplan: expected 4 banks and 2 regfiles, found [llength $banks] and [llength $regfiles]"
}

# Banks
# Two columns of two against the north edge. The pins are on the left edge of the macro,
# so the west column is mirrored to face them into the centre. The stack starts one row
# down because place_macro moves a macro up to a track of its pins. The banks of a column
# stand bank_gap apart, since their M4 supply pins break the spacing rule when they abut.
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set east_x [expr {$core_right - $bank_width}]
foreach inst $banks index {0 1 2 3} {
  set x [expr {$index < 2 ? $core_margin : $east_x}]
  set y [expr {floor(($core_top - $row_height) / $row_height) * $row_height - ($index % 2 + 1) * $bank_height \
    - ($index % 2) * $bank_gap}]
  set orientation [expr {$index < 2 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# Bloom regfiles
# Near the south edge and the input registers, either side of a centre channel with their
# pins facing each other.
set regfile_master [[lindex $regfiles 0] getMaster]
set regfile_width [expr {double([$regfile_master getWidth]) / $dbu}]
set centre [expr {$core_margin + $core_width / 2}]
set regfile_y [expr {$core_margin + $regfile_lift}]
set west_regfile_x [expr {floor(($centre - $regfile_gap / 2 - $regfile_width) / $site_width) * $site_width}]
set east_regfile_x [expr {ceil(($centre + $regfile_gap / 2) / $site_width) * $site_width}]

# The pins of a register file stand 0.024 um from its own M4 supply stripes, in line with
# some of them. A via from M5 that lands beside a pin rather than on it puts its M4 on the
# stripe, and the router could not close such a layout (run r26). The east file, whose pins
# face west with the stripes behind them, moves east by sites until an M5 track runs
# through its pin column. The west file's pins face east, where the track beyond the pin
# column lies outside the macro.
set m5 [[$db getTech] findLayer M5]
set m5_tracks [lmap x [[$block findTrackGrid $m5] getGridX] { expr {double($x) / $dbu} }]
set pin_box [[$regfile_master findMTerm {wdata_in[0]}] getBBox]
set pin_column [expr {double([$pin_box xMax] - [$pin_box xMin]) / $dbu}]
proc track_in {tracks low high} {
  foreach x $tracks { if {$x >= $low - 1e-6 && $x <= $high + 1e-6} { return 1 } }
  return 0
}
set shift 0
while {![track_in $m5_tracks $east_regfile_x [expr {$east_regfile_x + $pin_column}]]} {
  set east_regfile_x [expr {$east_regfile_x + $site_width}]
  if {[incr shift] > 8} { error "floorplan: no M5 track through the east register file's pins" }
}
puts [format "floorplan: east register file at x %.3f um, %d sites east of the centre's place" $east_regfile_x $shift]
place_macro -macro_name [[lindex $regfiles 0] getName] -location [list $west_regfile_x $regfile_y] -orientation MY
place_macro -macro_name [[lindex $regfiles 1] getName] -location [list $east_regfile_x $regfile_y] -orientation R0

# Keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Row ends
# A rail that ends between two strap pairs is fed from one side only, and the cell at its
# end sees the drop of the whole run to the next pair: 0.47% at a clock buffer beside the
# west register file (run r33), where the pair over the halo straddled the rail's end and
# had no via. Every row that ends at a macro's halo is shortened to end rail_feed_margin
# past the nearest strap pair inside it, at the cost of under one strap pitch of row per
# end. Rows keep their ends at the core's edges, which bound the core area.
lassign $strap_m5 strap_width strap_spacing strap_pitch strap_offset
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set first_pair [expr {$core_margin + $strap_offset - $strap_width / 2}]
proc pair_west {index} { expr {$::first_pair + $index * $::strap_pitch} }
set site_dbu [$site getWidth]
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set west [expr {double([$box xMin]) / $dbu}]
  set east [expr {double([$box xMax]) / $dbu}]
  set new_west $west
  if {$west > $core_margin + 1e-6} {
    set index [expr {int(ceil(($west + $rail_feed_margin - $first_pair) / $strap_pitch - 1e-9))}]
    set new_west [expr {[pair_west $index] - $rail_feed_margin}]
  }
  set new_east $east
  if {$east < $core_right - 1e-6} {
    set index [expr {int(floor(($east - $rail_feed_margin - $pair_width - $first_pair) / $strap_pitch + 1e-9))}]
    set new_east [expr {[pair_west $index] + $pair_width + $rail_feed_margin}]
  }
  set origin [expr {[$box xMin] + int(floor(($new_west - $west) * $dbu / $site_dbu + 1e-9)) * $site_dbu}]
  set sites [expr {int(ceil((round($new_east * $dbu) - $origin) / double($site_dbu) - 1e-9))}]
  set sites [expr {min($sites, ([$box xMax] - $origin) / $site_dbu)}]
  if {$origin == [$box xMin] && $sites == [$row getSiteCount]} continue
  set name [$row getName]
  set orientation [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $origin $y $orientation HORIZONTAL $sites $site_dbu
  }
  incr trimmed
}
puts "floorplan: $trimmed rows shortened to end beside a strap pair at a macro"

# Pins
# All ports on the south edge, with the clock at its middle.
# The clock pin sits on the pin layer's track nearest the middle, since the router reaches
# an off-track pin on that layer only with a wrong-way jog.
set pin_tech_layer [[$db getTech] findLayer $pin_layer]
set pin_width [expr {double([$pin_tech_layer getWidth]) / $dbu}]
set middle [expr {round($die_width / 2 * $dbu)}]
set clock_x [lindex [lsort -command {apply {{a b} {
  expr {abs($a - $::middle) - abs($b - $::middle)}
}}} [[$block findTrackGrid $pin_tech_layer] getGridX]] 0]
place_pin -pin_name core_clk -layer $pin_layer -location [list [expr {double($clock_x) / $dbu}] [expr {2 * $pin_width}]] \
  -pin_size [list $pin_width [expr {4 * $pin_width}]]
set other_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ne "core_clk"} {
    lappend other_ports [$bterm getName]
  }
}
set_io_pin_constraint -region bottom:* -pin_names $other_ports
place_pins -hor_layers M4 -ver_layers $pin_layer

write_checkpoint_files floorplan
