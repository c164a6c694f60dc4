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
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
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

write_checkpoint_files pdn
