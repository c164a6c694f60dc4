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

# Power grid
# M5 strap pairs (width, spacing, pitch and the offset of the first strap's centre from the
# core's west edge, um), which the floorplan also reads to end the rows beside them
set strap_m5 {0.12 0.072 2.16 1.08}
# Every row ends this far (um) beyond a strap pair, so that both rails reach past the pair
# with the vias' enclosure and the row is fed at both of its ends.
set rail_feed_margin 0.2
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
# tree is estimated with. Skew inside the shard is budgeted at 35 ps, and the tree is asked
# for 20: at 30 the flat check gave 33.5 ps at FF (run r33), and an output register at the
# tree's late end left the shard's outputs short under the chip's switching wires.
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 20
set clock_max_slew 50
# A trunk net's driver and its loads stand at least this far apart (um), more than three
# gcells, so that the route between them climbs to the trunk's layers.
set trunk_pin_distance 2.0
set sram_clock_pins {clk wclk rclk}
set sram_clock_buffer BUFx12f_ASAP7_75t_L
# An SRAM clock pin behind a clock gate of its own takes this gate in the buffer's place:
# 30 ps into the pin's 25 fF at SS, as the buffer's 27.
set sram_clock_gate ICGx8DC_ASAP7_75t_L
# A tree buffer that takes SRAM clock gates on its net is sized up to this cell. Left at the
# tree builder's size, a BUFx4 with three gates and two leaves drove 30 fF at a slew of
# 102 ps, and the outputs it clocks missed their budget by 17.5 ps.
set sram_parent_buffer BUFx12f_ASAP7_75t_L
set clock_ports core_clk

# Repair
# Hold inside a shard reads a few ps worse in flat timing than alone.
set hold_margin 10
# The top and the chip may route on every M7 track over the shard (0.064 um pitch from x
# 0.016 um), and check-coupling bounds that with wires there. Under the switching bound the
# shard lost 9.5 ps of setup at SS (run r33), so the ECO round repairs setup under it, as
# the top does, and keeps 15 ps in hand.
set coupling_fill {M7 0.064 0.016}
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
