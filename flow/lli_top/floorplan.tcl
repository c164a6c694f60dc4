# Top floorplan: shard cluster in the north-east, page-buffer row on the south edge,
# host pins on the west edge

source [file dirname [info script]]/../setup.tcl

# Design
read_lef [technology_lef]
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $srams {
  read_lef $platform/lef/$macro.lef
}
foreach block_name $blocks {
  read_lef $::env(FLOW_BLOCK_VIEWS)/$block_name.lef
}
read_verilog $build/synth.v
link_design $level
read_flow_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}
set shards [instances_of lli_shard]
set rams [instances_of fakeram_256x128]
if {[llength $shards] != 4 || [llength $rams] != 8} {
  error "floorplan: expected 4 shards and 8 SRAMs, found [llength $shards] and [llength $rams]"
}
set shard_side [um [[[lindex $shards 0] getMaster] getWidth]]
set ram_width [um [[[lindex $rams 0] getMaster] getWidth]]
set ram_height [um [[[lindex $rams 0] getMaster] getHeight]]

# Outline
# The core is two shards and a channel wide, plus a column of logic on the west edge. The
# die is a 3:2 rectangle with its long side on the west edge.
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set cluster [expr {2 * $shard_side + $shard_channel}]
set core_width [expr {ceil(($cluster + $west_column) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set core_height [expr {floor(($aspect * $die_width - 2 * $core_margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
if {$core_height < $cluster + $ram_height + 4 * $macro_halo} {
  error "floorplan: core of $core_height um is too short for the cluster and the page buffer"
}
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# Shard cluster
# 2x2 in the north-east corner with plain channels between them. The south row is mirrored
# about x so that every port edge faces the spine between the rows.
# Columns sit on a grid of both the site and the shard pins' M5 pitch (0.432 um), so that
# place_macro has nothing to round, and the channel stays at most its width.
set column_grid 0.432
set east_x [expr {floor(($core_right - $shard_side) / $column_grid) * $column_grid}]
set west_x [expr {ceil(($east_x - $shard_channel - $shard_side) / $column_grid) * $column_grid}]
set north_y [expr {floor(($core_top - $shard_side) / $row_height) * $row_height}]
set south_y [expr {floor(($core_top - 2 * $shard_side - $shard_channel) / $row_height) * $row_height}]
foreach inst $shards x [list $west_x $east_x $west_x $east_x] y [list $north_y $north_y $south_y $south_y] \
    orientation {R0 R0 MX MX} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# Channels take no cells
set boxes [lmap inst $shards { $inst getBBox }]
set channel_west [[lindex $boxes 0] xMax]
set channel_east [[lindex $boxes 1] xMin]
set spine_south [[lindex $boxes 2] yMax]
set spine_north [[lindex $boxes 0] yMin]
set cluster_west [[lindex $boxes 0] xMin]
set cluster_south [[lindex $boxes 2] yMin]
set cluster_east [[lindex $boxes 1] xMax]
set cluster_north [[lindex $boxes 0] yMax]
# They run on to the core's edge past the sliver that the column grid leaves.
set core_box [$block getCoreArea]
odb::dbBlockage_create $block $channel_west $cluster_south $channel_east [$core_box yMax]
odb::dbBlockage_create $block $cluster_west $spine_south [$core_box xMax] $spine_north
set spine_y [expr {($spine_south + $spine_north) / 2}]
puts [format "floorplan: channels %.3f um across and %.3f um high, spine at y %.3f um" \
  [um [expr {$channel_east - $channel_west}]] [um [expr {$spine_north - $spine_south}]] [um $spine_y]]

# Page buffer
# One row on the south edge. Each SRAM sits at the east end of its own slot, which leaves a
# channel west of it for its pins and their buffers.
# The SRAMs are mirrored about x (MX), so that their read ports (rd_out, the lower 37 um of
# the macro as drawn) face north, where the read mux and the skid registers have every
# layer free. Unmirrored, the read data of all eight SRAMs ran along the south edge and over
# the macros on M6 alone, which overflowed the global route there.
# The slots start east of the west column, whose port registers at the drain and append
# pins would otherwise share the first SRAM's pin channel.
set row_west [expr {$core_margin + $west_column}]
set slot [expr {($core_right - $row_west) / [llength $rams]}]
set index 0
foreach inst $rams {
  set x [expr {floor(($row_west + ($index + 1) * $slot - $ram_width) / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $core_margin] -orientation MX
  incr index
}

# Below the read ports the channels between the SRAMs take buffers, not logic. Global
# placement had put read muxes low in them, beside the write pins, and their read data then
# crossed the next SRAM on M6, the only east-west layer over the macros. Soft blockages keep
# the placer out there and let repair and the legalizer in.
set pin_channel_west [expr {round($row_west * $dbu)}]
foreach inst $rams {
  set box [$inst getBBox]
  set read_bottom [$box yMax]
  foreach iterm [$inst getITerms] {
    if {[string match rd_out* [[$iterm getMTerm] getName]]} {
      set read_bottom [expr {min($read_bottom, [[$iterm getBBox] yMin])}]
    }
  }
  set blockage [odb::dbBlockage_create $block $pin_channel_west [$box yMin] [$box xMin] $read_bottom]
  $blockage setSoft
  set pin_channel_west [$box xMax]
}

# Keep-outs
# Rows are cut around every macro, and out of the channels too, so that no tap lands there.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set channels [list \
  [list $channel_west $cluster_south $channel_east [$core_box yMax]] \
  [list $cluster_west $spine_south [$core_box xMax] $spine_north]]
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0} continue
    set row_site [$row getSite]
    set step [$row getSpacing]
    set pieces {}
    if {[$box xMin] < $x0} { lappend pieces [$box xMin] [expr {($x0 - [$box xMin]) / $step}] }
    if {[$box xMax] > $x1} {
      set start [expr {[$box xMin] + int(ceil(double($x1 - [$box xMin]) / $step)) * $step}]
      lappend pieces $start [expr {([$box xMax] - $start) / $step}]
    }
    set name [$row getName]
    set y [lindex [$row getOrigin] 1]
    set orient [$row getOrient]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    set part 0
    foreach {x sites} $pieces {
      if {$sites > 0} {
        odb::dbRow_create $block ${name}_$part $row_site $x $y $orient $direction $sites $step
      }
      incr part
    }
  }
}

# Reserved M7 tracks
# Every fourth M7 track is blocked over the whole die for the controller's own nets. Each
# blockage is exactly a minimum-width wire on the track, so that the router keeps to it the
# spacing that the table asks between such a wire and each of the top's own shapes.
set m7 [[$db getTech] findLayer M7]
set track_pitch [expr {round(0.064 * $dbu)}]
set track_offset [expr {round(0.016 * $dbu)}]
set half_width [expr {[$m7 getWidth] / 2}]
set reserved 0
for {set x $track_offset} {$x < [expr {round($die_width * $dbu)}]} {incr x [expr {4 * $track_pitch}]} {
  odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] 0 [expr {$x + $half_width}] [expr {round($die_height * $dbu)}]
  incr reserved
}
puts "floorplan: $reserved M7 tracks reserved"

# Pins
# West edge, in the order of the fabric's list from north to south. Each group keeps
# pin_share of edge per pin, stacked out from the spine. Its pins are packed at the end of
# that share nearest the spine, except the page-buffer groups, which keep to its south end,
# so the wide append and drain buses run on down towards the page buffer.
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { lappend ports [$bterm getName] }
}
set list_file [open $west_pin_file]
set groups {}
set members {}
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[regexp {^group (\S+)$} $line -> group]} {
    lappend groups $group
    dict set members $group {}
  } elseif {[llength $groups] && [regexp {^\S+$} $line]} {
    dict lappend members $group $line
  } else {
    error "floorplan: cannot read '$line' in $west_pin_file"
  }
}
close $list_file
set listed [concat {*}[dict values $members]]
set missing [lmap name $ports { if {$name in $listed} continue; set name }]
set unknown [lmap name $listed { if {$name in $ports} continue; set name }]
if {[llength $missing]} {
  error "floorplan: [llength $missing] ports missing from $west_pin_file, such as [lrange $missing 0 7]"
}
if {[llength $unknown]} {
  error "floorplan: $west_pin_file names [llength $unknown] ports the netlist lacks, such as [lrange $unknown 0 7]"
}
if {[llength [lsort -unique $listed]] != [llength $listed]} {
  error "floorplan: $west_pin_file lists a port twice"
}
if {"spine" ni $groups || [lindex [dict get $members spine] 0] ne "core_clk"} {
  error "floorplan: $west_pin_file has no spine group that starts with core_clk"
}
foreach group $page_buffer_pin_groups {
  if {$group ni $groups} { error "floorplan: $west_pin_file has no group $group" }
}

# Shares of the edge
set share [expr {round($pin_share * $dbu)}]
set spine_index [lsearch -exact $groups spine]
set north_edge [expr {$spine_y + ([llength [dict get $members spine]] + 1) / 2 * $share}]
set south_edge [expr {$spine_y - ([llength [dict get $members spine]] + 1) / 2 * $share}]
dict set regions spine [list $south_edge $north_edge]
foreach group [lrange $groups [expr {$spine_index + 1}] end] {
  set low [expr {$south_edge - [llength [dict get $members $group]] * $share}]
  dict set regions $group [list $low $south_edge]
  set south_edge $low
}
foreach group [lreverse [lrange $groups 0 [expr {$spine_index - 1}]]] {
  set high [expr {$north_edge + [llength [dict get $members $group]] * $share}]
  dict set regions $group [list $north_edge $high]
  set north_edge $high
}
if {$south_edge < 0 || $north_edge > round($die_height * $dbu)} {
  error "floorplan: west-edge pins need [um [expr {$north_edge - $south_edge}]] um"
}

# Slots
# One grid of slots, pin_tracks signal tracks apart, counted from the signal track nearest
# the clock. core_clk takes slot 0 on the M6 track nearest the spine's middle and reg_clk
# the M6 track nearest its own slot, because their trunks must stay on M6 and M7 from the
# port on, and the router reaches an off-track pin only with a wrong-way jog.
proc nearest {values target} {
  set best [lindex $values 0]
  foreach value $values {
    if {abs($value - $target) < abs($best - $target)} { set best $value }
  }
  return $best
}
set signal_layer [[$db getTech] findLayer $pin_layer]
set clock_layer [[$db getTech] findLayer $clock_pin_layer]
set signal_tracks [[$block findTrackGrid $signal_layer] getGridY]
set clock_tracks [[$block findTrackGrid $clock_layer] getGridY]
set clock_y [nearest $clock_tracks $spine_y]
set origin [nearest $signal_tracks $clock_y]
set pitch [expr {$pin_tracks * ([lindex $signal_tracks 1] - [lindex $signal_tracks 0])}]
foreach group $groups {
  set names [dict get $members $group]
  lassign [dict get $regions $group] low high
  if {$group eq "spine"} {
    set slot 0
  } elseif {$group in $page_buffer_pin_groups || [lsearch -exact $groups $group] < $spine_index} {
    set slot [expr {int(ceil(double($low - $origin) / $pitch)) + [llength $names] - 1}]
  } else {
    set slot [expr {int(floor(double($high - $origin) / $pitch))}]
  }
  if {$origin + $slot * $pitch > $high || $origin + ($slot - [llength $names] + 1) * $pitch < $low} {
    error "floorplan: the $group pins do not fit in [um [expr {$high - $low}]] um of edge"
  }
  foreach name $names {
    dict set slots $name [expr {$origin + $slot * $pitch}]
    incr slot -1
  }
}

foreach name $listed {
  set layer $signal_layer
  set y [dict get $slots $name]
  if {$name in $clock_ports} {
    set layer $clock_layer
    set y [expr {$name eq "core_clk" ? $clock_y : [nearest $clock_tracks $y]}]
  }
  set width [$layer getWidth]
  place_pin -pin_name $name -layer [$layer getName] -location [list [um [expr {2 * $width}]] [um $y]] \
    -pin_size [list [um [expr {4 * $width}]] [um $width]]
}

# Placed order
# Read back from the database, since a clock moved to its own layer's track must still lie
# between its neighbours.
set west [[$block getDieArea] xMin]
set placed {}
foreach name $listed {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] != $west || ([llength $placed] && $y >= [lindex $placed end])} {
    error "floorplan: $name at y [um $y] um is out of the order of $west_pin_file"
  }
  lappend placed $y
}
puts [format "floorplan: %d pins on the west edge from y %.3f down to %.3f um, core_clk at %.3f um" \
  [llength $listed] [um [lindex $placed 0]] [um [lindex $placed end]] [um $clock_y]]

write_checkpoint_files floorplan
