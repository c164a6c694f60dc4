# Shard partition, functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 1111 [get_ports core_clk]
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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 42 [all_outputs]

# Clock port
# The top reaches core_clk over 180 um of wide M6 from one driver, and the routed top
# delivers at most 67 ps at SS there (doc/floorplan.rst, Clock distribution). That slew is
# given here as a transition, not as a driving cell, so that the timing views, which are
# written without the driving cells, keep it.
set_input_transition 67 [get_ports core_clk]

# Port budgets
# Each port has 60% of the period outside the shard (667 ps), counted from the mean clock
# arrival at the shard's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 667 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 667 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
