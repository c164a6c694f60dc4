# Shard partition: flow settings

set srams {fakeram_256x64 fakeregfile_128x64}
set blocks {}
set flow_sdc constraints/lli_shard.flow.sdc

# Floorplan
set utilization 0.52
set core_margin 2.16
set macro_halo 2.0
set regfile_lift 14.04
set regfile_gap 16.2
set pin_layer M5

# Placement
set signal_layers M2-M6
set clock_layers M2-M6
set place_density 0.62

# Scan
set scan_chains 2
set scan_clocks {core_clk}
