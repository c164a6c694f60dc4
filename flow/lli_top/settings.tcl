# Top level: flow settings

set srams {fakeram_256x128}
set blocks {lli_shard}
set flow_sdc constraints/lli_top.flow.sdc

# Floorplan
set aspect 1.5
set core_margin 4.32
set west_column 30.0
set shard_channel 12.0
set macro_halo 2.0

# Pins
# The fabric's order, two M4 tracks apart, with 0.384 um of edge kept per pin
set west_pin_file flow/lli_top/west_pins.txt
set pin_layer M4
set clock_pin_layer M6
set pin_tracks 2
set pin_share 0.384
set page_buffer_pin_groups {append_data drain}

# Placement
set signal_layers M2-M7
set clock_layers M6-M7
set place_density 0.45

# Spare cells
# Groups on a grid of tiles, so that every logic cell lies within the reach of one, and
# beside the logic that a late change is most likely to touch, found by the names of its
# registers. The tiles are as wide as the logic column. Reach in um, along x plus along y.
set spare_pitch {30.0 84.0}
set spare_reach 61.0
set spare_margin 4.0
set spare_sample 4.0
set spare_function_count 5
set spare_cells {INVx2_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 2 SDFHx1_ASAP7_75t_R 2}
set spare_tie_cell TIELOx1_ASAP7_75t_R
# The limits set no fanout bound. Eight inputs a tie cell keep each tie net within a group.
set spare_tie_fanout 8
set spare_cluster_width 4.0
set spare_anchors {
  registers {u_registers.}
  counters {u_registers.lookups u_registers.hits u_registers.lines u_registers.segments
    u_registers.dropped u_registers.early_retirements u_registers.read_stalls
    u_registers.drain_stalls u_registers.parity_errors u_registers.misframed_beats
    u_registers.count_event}
  drain {u_drain.}
  distributor {u_distributor.}
  page_buffer {u_page_buffer.}
}

# Scan
# Chains 0 to 7 continue the shards' chains on core_clk, and chain 8 takes the register
# port's reg_clk flops.
set scan_chains {core_clk 8 reg_clk 1}

# Clock tree
# The trunk (every clock net that reaches no register) stays on M6 and M7. The ways to the
# shards and the head of the top's branch are built by flow/lli_top/clock_trunk.tcl, and
# the tree builder makes the rest. Skew among the top's own registers and SRAMs is
# budgeted at 45 ps.
set clock_wire_layer M6
set clock_trunk_buffer BUFx24_ASAP7_75t_L
set clock_delay_buffer BUFx6f_ASAP7_75t_L
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 20
set clock_max_slew 50
# A trunk net's driver and its loads stand at least this far apart (um), more than three
# gcells, so that the route between them climbs to the trunk's layers.
set trunk_pin_distance 2.0
set sram_clock_pins {clk}
set sram_clock_buffer BUFx12f_ASAP7_75t_L
# Each page-buffer SRAM clock pin is behind a clock gate of its own, which takes this cell
# in the buffer's place on a row driver's net, as in the shard.
set sram_clock_gate ICGx8DC_ASAP7_75t_L
# The page-buffer row's drivers (cell, x and y in um) stand in the gaps west of u_ram2 and
# u_ram6, each near the middle of its half of the row, and each gate takes the nearer one.
# The gates' clock pins load 6.8 fF each against a buffer's 2.7 fF, and with one driver
# west of u_ram3 for all eight the far end of the row came 28 ps after its near end at FF.
set sram_row_drivers {{BUFx16f_ASAP7_75t_L 95.0 4.86} {BUFx16f_ASAP7_75t_L 210.8 4.86}}
# The row's feed buffer (cell, and how many buffers below the tree's root the net lies that
# it first takes; the clock tree stage then moves it to the tree net that brings the row
# nearest the registers' centre)
set sram_row_feed {BUFx16f_ASAP7_75t_L 2}
# Branch balance (flow/lli_top/clock_balance.tcl): after routing, the centre of the top's
# registers is brought within this distance (ps) of the shards' at SS, reckoned from the
# shard view's clock latency, by delay buffers on the earlier branch. The budget between
# the centres is 20 ps; the estimate lay within 6 ps of the flat check in run r26.
set clock_branch_tolerance 10.0
set clock_branch_max_delays 8
set clock_ports {core_clk reg_clk}
# Width and spacing of the trunk by layer (um)
set clock_trunk_rule {M6 {0.288 0.072} M7 {0.032 0.032}}
# The tree builder's trunk nets keep two tracks from each reserved M7 track, which leaves
# them the tracks halfway between, where no strap stands. At the minimum spacing they ran
# on the tracks beside the reserved ones, and a wire on every reserved track made the top's
# registers up to 29 ps later at SS (check-coupling), more than the margin of the paths
# from them into the shards.
set clock_branch_rule {M6 {0.032 0.032} M7 {0.032 0.096}}
# Two ways in one band of M6 keep this gap, and a way whose last track lies this near the
# shard edge goes into the pin on M5 (um).
set clock_way_gap 0.288
set clock_pin_reach 0.4

# Repair
# The chip may route on every reserved M7 track (0.256 um pitch from x 0.016 um), and
# check-coupling bounds that with wires there, grounded and switching. The ECO round repairs
# setup under the switching bound, and every setup repair keeps 10 ps in hand.
set coupling_fill {M7 0.256 0.016}
set setup_margin 10
set hold_margin 10

# Routing
# The global route stage ends with a whole route of this many rounds at most (no early
# end). After the repairs' incremental route, 15 gcell edges stood one track over the
# adjusted capacity at the mouth of the page-buffer channel between u_ram1 and u_ram2; the
# whole route left none (run r26).
set final_route_iterations 150
# M8 and M9 carry power only.
# The shards' outputs stay off M2 and M3, whose resistance made a spine run too slow.
set block_output_layers M4-M7
# Nets that the ECO round touches and whose pins span more than 10 um go on M4 to M7 too.
set long_net_layers {10.0 M4-M7}
# M6 is the only east-west layer over the page-buffer SRAMs, and the drain's read data runs
# west on it over and just above the row. At a quarter off, single M6 edges stayed a track
# short where its power straps cross, and at 15% one edge at an SRAM's west side, where
# read data of the SRAMs further east crossed to a read-mux gate in the channel.
set routing_adjustments {M2-M5 0.25 M6 0.10 M7 0.25}
set filler_cells {}
foreach flavour {L R SL} {
  foreach filler {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${filler}_ASAP7_75t_$flavour
  }
}
