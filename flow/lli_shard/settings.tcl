# Shard partition: flow settings

set srams {fakeram_256x64 fakeregfile_128x64}
set blocks {}
set flow_sdc constraints/lli_shard.flow.sdc

# Floorplan
set utilization 0.52
# The outline of release 2.0, 2.1 and 3.0 (core, um). The top's floorplan, spine and pins
# rest on it, so a later netlist keeps it and its starting utilization is checked instead
# (check-targets, 52% within 0.5).
set core_size {105.462 105.570}
set core_margin 2.16
set macro_halo 2.0
set bank_gap 1.08
set regfile_lift 14.04
set regfile_gap 16.2
set pin_layer M5
# Pins stand at least this far apart (um). Packed at the pin layer's pitch, the 42 lk_addr
# pins took 8 um of edge, and the top's wires to them filled four M7 columns over u_shard3.
set pin_min_distance 0.5

# Placement
set signal_layers M2-M6
set clock_layers M5-M6
set place_density 0.62

# Spare cells
# Groups on a grid of tiles, so that every logic cell lies within the reach of one, and
# beside the logic that a late change is most likely to touch: the displacement engine
# and the table's control (the bank scanner and each way's port select), found by the
# names of their registers. Reach in um, along x plus along y.
set spare_pitch {18.0 18.0}
set spare_reach 22.0
set spare_margin 4.0
set spare_sample 2.0
set spare_function_count 5
set spare_cells {INVx2_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 2 SDFHx1_ASAP7_75t_R 2}
set spare_tie_cell TIELOx1_ASAP7_75t_R
# The limits set no fanout bound. Eight inputs a tie cell keep each tie net within a group.
set spare_tie_fanout 8
set spare_cluster_width 4.0
set spare_anchors {
  engine {u_engine.}
  table {u_scanner. g_way[}
}

# Scan
set scan_chains {core_clk 2}

# Clock tree
# The trunk (every clock net that reaches no register) stays on M5 and M6, whose wire the
# tree is estimated with. Skew inside the shard is budgeted at 35 ps.
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_slew 50
set sram_clock_pins {clk wclk rclk}
set sram_clock_buffer BUFx12f_ASAP7_75t_L
# An SRAM clock pin behind a clock gate of its own takes this gate in the buffer's place:
# 30 ps into the pin's 25 fF at SS, as the buffer's 27.
set sram_clock_gate ICGx8DC_ASAP7_75t_L
set clock_ports core_clk

# Repair
# Hold inside a shard reads a few ps worse in flat timing than alone.
set hold_margin 10
# The chip's wires on the free M7 tracks over the shard (check-coupling, grounded) took
# 6.6 ps of its setup slack at SS in run r26, where the repair had left 2.4 ps. It keeps
# 15 ps in hand.
set setup_margin 15

# Routing
# Global routing keeps a quarter of every layer in hand for the detailed route.
set routing_adjustments {M2-M6 0.25}
# Fillers of every threshold flavour, since a gap takes the implant of its neighbours.
set filler_cells {}
foreach flavour {L R SL} {
  foreach filler {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${filler}_ASAP7_75t_$flavour
  }
}
