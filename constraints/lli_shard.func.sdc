# Shard partition, functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Mode
# scan_en is held low in functional mode, so shift paths are not timed here.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views exist only at the typical corner, so their delays get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Partition ports
# Every input comes from a top launch register and every output drives a spine wire on M4
# and M6 (0.18 fF/um) into one top register in the west column. The worst case is an east
# shard, about 235 um from that column, which we round to 42 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 42 [all_outputs]

# Clock port
# The top drives core_clk over 180 um of wide M6 from a BUFx24 and delivers 64 to 66 ps at
# SS there (run record r11). Sign-off holds every port, the clock included, to the BUFx4 of
# the specification, so that slew is given as 10 fF more load on the BUFx4, which makes
# 68 ps at SS. Its slew falls faster with the corner than the top's (45 against 54 ps at
# TT). The timing views, written without the driving cells, do not change with the load.
set_load 10 [get_ports core_clk]

# Port budgets
# Time outside the shard, counted from the mean clock arrival at the shard's registers. They
# come from the flat paths of the layouts at 1.0 ns (Line log index: floorplan, Shard port
# budgets), where the top's longest input runs along the spine to an east shard and its
# longest output from u_shard3's result to the response merge in the west column. An output
# keeps 190 ps inside the shard at 42 fF, so 780 ps. Inside, every port meets a register at
# its pin. The scan ports keep 60% of the period, since in functional mode their paths only
# join the chains. The top's layout repairs to these budgets through the shard's budget
# view, and the flat check measures what it takes.
set input_budget 730
set output_budget 780
set scan_budget 600
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $input_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $output_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
