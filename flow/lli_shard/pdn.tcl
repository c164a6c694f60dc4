# Shard power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6

source [file dirname [info script]]/../setup.tcl
read_db $build/taps.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -pins M6
# The rails run on M1 and M2, as in the platform's own grids. On M1 alone a rail that ends
# at a macro's halo reached its first via of one net up to 1.9 um in, fed from one side,
# and a clock buffer at such a row end saw 0.70% of VSS drop at 1 GHz (run r27), over the
# 0.6% allowed. The M2 rail halves the rail's resistance.
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
lassign $strap_m5 strap_width strap_spacing strap_pitch strap_offset
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
# Their supply pins run along M4 over the whole macro, reached by the M5 straps above.
define_pdn_grid -name sram -macro -cells $srams -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Row ends against the straps
# The floorplan ends each row at a macro just past a strap pair that it works out from the
# stripe settings. A pair that pdngen put elsewhere leaves a row end fed from one side, so the
# stage stops.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[[ord::get_db] getTech] findLayer M5]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $m5 || [$sbox getDY] <= [$sbox getDX]} continue
      dict lappend straps $net_name [list [$sbox xMin] [$sbox xMax]]
    }
  }
}
set near [expr {round($rail_feed_margin * $dbu)}]
set far [expr {$near + round((2 * $strap_width + $strap_spacing) * $dbu) + [[lindex [$block getRows] 0] getSpacing]}]
set unfed 0
set core [$block getCoreArea]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach {end inward} [list [$box xMin] 1 [$box xMax] -1] {
    if {$end == [$core xMin] || $end == [$core xMax]} continue
    foreach net_name {VDD VSS} {
      set fed 0
      foreach strap [dict get $straps $net_name] {
        set depths [lmap edge $strap { expr {($edge - $end) * $inward} }]
        if {[tcl::mathfunc::min {*}$depths] >= $near && [tcl::mathfunc::max {*}$depths] <= $far} { set fed 1; break }
      }
      if {!$fed} {
        incr unfed
        puts [format "pdn: %s rail of row %s, end at x %.3f um, has no strap from %.3f to %.3f um in" $net_name \
          [$row getName] [expr {double($end) / $dbu}] [expr {double($near) / $dbu}] [expr {double($far) / $dbu}]]
      }
    }
  }
}
if {$unfed} { error "pdn: $unfed row ends without a strap pair beside them" }

write_checkpoint_files pdn
