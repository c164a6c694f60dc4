# Top level, scan shift (ps, fF)

# Both clocks at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Mode
# scan_en is held high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views exist only at the typical corner, so their delays get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128}]

# Tester drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# Scan chains 0 to 7 run on core_clk and chain 8 on reg_clk.
set core_scan_in [get_ports [lmap chain {0 1 2 3 4 5 6 7} { format {scan_in[%d]} $chain }]]
set core_scan_out [get_ports [lmap chain {0 1 2 3 4 5 6 7} { format {scan_out[%d]} $chain }]]

# Ports on core_clk
# The tester takes 40% of the shift period on every port.
set core_inputs [concat [get_ports -filter "direction == input" {req_* drain_* core_rst_n}] $core_scan_in]
set core_outputs [concat [get_ports -filter "direction == output" {req_* rsp_* drain_*}] $core_scan_out]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Register port
set register_inputs [get_ports -filter "direction == input" {cfg_* reg_rst_n scan_in[8]}]
set register_outputs [get_ports -filter "direction == output" {cfg_* scan_out[8]}]
set_input_delay {*}$reg_outside -max 4000 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 4000 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# Crossings between reg_clk and core_clk
# The clocks stay asynchronous in shift. No chain crosses between them, and the functional
# crossings end in synchronizers or stable handshake data, so one shift period bounds them.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# No hold check across the asynchronous boundary, because the two edges have no fixed phase.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The reverse direction, bounded alike.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# No hold check across the asynchronous boundary, because the two edges have no fixed phase.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
