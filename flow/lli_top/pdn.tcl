# Top power grid: M1 rails, M5 and M6 straps over the top's own cells, M7 straps that
# reach the shards' M6 pins between the reserved tracks, and an M8 and M9 mesh

source [file dirname [info script]]/../setup.tcl
read_db $build/taps.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Offset from a grid's origin to the first strap of a die-wide pattern (start + k * pitch)
proc aligned_offset {origin start pitch} {
  expr {$start + ceil(($origin - $start) / $pitch) * $pitch - $origin}
}

# Strap patterns, in die coordinates
# M7 straps are at the layer's minimum width on the middle track between two reserved
# tracks. A wire on a reserved track must keep 0.072 um from any shape wider than 0.033 um,
# which leaves no room between two reserved tracks (0.256 um apart) for a strap of the next
# width in the table (0.16 um). pdngen's offset places a strap's centre.
set m7_start [expr {0.016 + 0.128}]
set mesh_start 9.32

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cells and mesh
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
# VDD and VSS take neighbouring middle tracks, and the pair repeats every fifth one. That
# keeps within 1% of the M6 to M7 and M7 to M8 cuts that 0.16 um straps at twice the pitch had.
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.224 -pitch 1.28 \
  -offset [aligned_offset $core_x $m7_start 0.256]
# M8 carries the current across to the shards' centres, so its straps are at the layer's
# 2.0 um maximum width and at a finer pitch than M9's. M9 keeps its 3.2 um between the
# rails' centres, on which the bumps stand.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 \
  -offset [aligned_offset $core_y $mesh_start 8.0]
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.2 -pitch 20.0 \
  -offset [aligned_offset $core_x $mesh_start 20.0]
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Shards: their M6 supply pins meet the M7 straps
define_pdn_grid -name shard -macro -cells $blocks -halo {0 0 0 0}
add_pdn_connect -grid shard -layers {M6 M7} -cut_pitch {0.08 0.08}

# Page-buffer SRAMs: supply pins along M4, reached by M5
define_pdn_grid -name sram -macro -cells $srams -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

# The reserved-track blockages stop pdngen from joining the shard pins, although the
# straps keep clear of those tracks, so they are lifted for pdngen alone.
set m7 [[[ord::get_db] getTech] findLayer M7]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  lappend reserved [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbObstruction_destroy $obstruction
}
# The spine holds no cells and carries the wires to the shards' M5 pins, which the ends of
# M5 straps there would crowd, so M5 straps stop at its edges.
set channel_obstructions {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box dx] < [$box dy]} continue
  lappend channel_obstructions [odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer M5] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
pdngen
foreach obstruction $channel_obstructions {
  odb::dbObstruction_destroy $obstruction
}
foreach box $reserved {
  odb::dbObstruction_create $block $m7 {*}$box
}
check_power_grid -net VDD
check_power_grid -net VSS

write_checkpoint_files pdn
