# Top level, functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# reg_clk
create_clock -name reg_clk -period 20000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Mode
# scan_en is held low in functional mode, so shift paths are not timed here.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views exist only at the typical corner, so their delays get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128}]

# Host fabric drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# Scan chains 0 to 7 run on core_clk and chain 8 on reg_clk.
set core_scan_in [get_ports [lmap chain {0 1 2 3 4 5 6 7} { format {scan_in[%d]} $chain }]]
set core_scan_out [get_ports [lmap chain {0 1 2 3 4 5 6 7} { format {scan_out[%d]} $chain }]]

# Append and lookup requests
set request_inputs [concat [get_ports -filter "direction == input" {req_* core_rst_n}] $core_scan_in]
set request_outputs [concat [get_ports -filter "direction == output" req_*] $core_scan_out]
set_input_delay {*}$core_outside -max 400 $request_inputs
set_input_delay {*}$core_outside -min 0 $request_inputs
set_output_delay {*}$core_outside -max 400 $request_outputs
set_output_delay {*}$core_outside -min 0 $request_outputs

# Lookup response
set_output_delay {*}$core_outside -max 450 [get_ports rsp_*]
set_output_delay {*}$core_outside -min 0 [get_ports rsp_*]

# Drain stream
set drain_inputs [get_ports -filter "direction == input" drain_*]
set drain_outputs [get_ports -filter "direction == output" drain_*]
set_input_delay {*}$core_outside -max 500 $drain_inputs
set_input_delay {*}$core_outside -min 0 $drain_inputs
set_output_delay {*}$core_outside -max 500 $drain_outputs
set_output_delay {*}$core_outside -min 0 $drain_outputs

# Register port
set register_inputs [get_ports -filter "direction == input" {cfg_* reg_rst_n scan_in[8]}]
set register_outputs [get_ports -filter "direction == output" {cfg_* scan_out[8]}]
set_input_delay {*}$reg_outside -max 8000 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 8000 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# Crossings between reg_clk and core_clk
# The clocks are asynchronous. Every crossing is a request or acknowledge into a two-flop
# synchronizer, or handshake data that stays still until the synchronized request or
# acknowledge has arrived two cycles later, so one core_clk period bounds each path.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# No hold check across the asynchronous boundary, because the two edges have no fixed phase.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Read data and acknowledge back to reg_clk, bounded like the forward direction.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# No hold check across the asynchronous boundary, because the two edges have no fixed phase.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
