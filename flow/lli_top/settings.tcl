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
set pin_pitch 0.384
set west_pin_groups {
  register {cfg_req cfg_ack cfg_write cfg_addr* cfg_wdata* cfg_rdata* reg_clk reg_rst_n}
  lookup {req_rd_*}
  spine {core_clk core_rst_n scan_*}
  response {rsp_*}
  append_control {req_wr_valid req_wr_ready req_wr_addr* req_wr_last}
  append_data {req_wr_data*}
  drain {drain_*}
}

# Placement
set signal_layers M2-M7
set clock_layers M2-M7
set place_density 0.45

# Scan
set scan_chains 8
set scan_clocks {core_clk}
