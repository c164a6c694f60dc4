r41: release run of release 3.3
================================

``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of the release
commit ``ca3e38b`` into an empty build folder, then ``make handoff
check-handoff`` and ``scripts/integration_tables.py`` on the same databases.
Everything was laid out again from the RTL. Wall time was 4,126 s.

.. code-block:: text

   SIGNOFF PASS lli_shard: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS lli_top: 31 passed; not applicable: frozen, antenna, rebuilt
   own-checks: PASS (final)
   top_pins: PASS build/handoff/lli_top/lli_top.lef, size and 736 pins as in doc/generated/lli_top_pins.txt

The release bars held at both levels and the record check matched run r40 (18 and 19 items).
The own checks passed, with setup and hold under the crosstalk bound and the
glitch screen reported as the misses that ``signoff/pending`` lists, and the
hand-off checks passed. The integration tables written from this run equal
the committed ones.

Own checks under the bounds
---------------------------

.. code-block:: text

   coupling: setup                  5.8 ps as built,       9.1 ps with the wires grounded,   +3.2 ps
   coupling: hold                  30.0 ps as built,      29.7 ps with the wires grounded,   -0.3 ps
   switching: setup 2.7 ps with the wires' coupling counted twice (grounded 9.1 ps)
   crosstalk: setup -242.5 ps with switching windows, -247.2 ps with every coupling switching, 5.8 ps as built
   crosstalk: MISS setup slack -242.5 ps under crosstalk, listed in signoff/pending as crosstalk_setup
   coupling: PASS (lli_shard SS)
   coupling: setup                 84.2 ps as built,      83.5 ps with the wires grounded,   -0.7 ps
   coupling: hold                  11.7 ps as built,      11.7 ps with the wires grounded,   +0.0 ps
   quiet: hold 11.7 ps with the wires' coupling counted as zero (grounded 11.7 ps)
   crosstalk: hold -27.4 ps with switching windows, -32.7 ps with every coupling switching, 11.7 ps as built
   crosstalk: MISS hold slack -27.4 ps under crosstalk, listed in signoff/pending as crosstalk_hold
   coupling: PASS (lli_shard FF)
   coupling: setup                 98.3 ps as built,     103.0 ps with the wires grounded,   +4.7 ps
   coupling: hold                  45.8 ps as built,      47.0 ps with the wires grounded,   +1.2 ps
   switching: setup 35.2 ps with the wires' coupling counted twice (grounded 103.0 ps)
   crosstalk: setup -212.9 ps with switching windows, -227.7 ps with every coupling switching, 98.3 ps as built
   crosstalk: MISS setup slack -212.9 ps under crosstalk, listed in signoff/pending as crosstalk_setup
   coupling: PASS (lli_top SS)
   coupling: setup                265.7 ps as built,     269.9 ps with the wires grounded,   +4.2 ps
   coupling: hold                  13.3 ps as built,       8.1 ps with the wires grounded,   -5.2 ps
   quiet: hold 13.9 ps with the wires' coupling counted as zero (grounded 8.1 ps)
   crosstalk: hold -36.5 ps with switching windows, -42.4 ps with every coupling switching, 13.3 ps as built
   crosstalk: MISS hold slack -36.5 ps under crosstalk, listed in signoff/pending as crosstalk_hold
   coupling: PASS (lli_top FF)
   glitch: lli_shard SS 370 clock nets, chip wires at t 6.8 ps
   glitch: lli_shard SS clock worst 0.327 at clknet_5_8__f_core_clk (limit 0.25)
   glitch: MISS 9 clock nets above 0.25, worst clknet_5_8__f_core_clk at 0.327, listed in signoff/pending as glitch_clock
   glitch: PASS (lli_shard SS)
   glitch: lli_shard FF 370 clock nets, chip wires at t 3.4 ps
   glitch: lli_shard FF clock worst 0.313 at clknet_5_8__f_core_clk (limit 0.25)
   glitch: MISS 5 clock nets above 0.25, worst clknet_5_8__f_core_clk at 0.313, listed in signoff/pending as glitch_clock
   glitch: PASS (lli_shard FF)
   glitch: lli_top SS 163 clock nets, 469 crossing nets, chip wires at t 8.1 ps
   glitch: lli_top SS clock worst 0.321 at clock_shard_3_out (limit 0.25)
   glitch: MISS 4 clock nets above 0.25, worst clock_shard_3_out at 0.321, listed in signoff/pending as glitch_clock
   glitch: lli_top SS crossing worst 0.490 at _04173_ (limit 0.25)
   glitch: MISS 77 crossing nets above 0.25, worst _04173_ at 0.490, listed in signoff/pending as glitch_crossing
   glitch: PASS (lli_top SS)
   glitch: lli_top FF 163 clock nets, 469 crossing nets, chip wires at t 4.1 ps
   glitch: lli_top FF clock worst 0.367 at clock_shard_3_out (limit 0.25)
   glitch: MISS 5 clock nets above 0.25, worst clock_shard_3_out at 0.367, listed in signoff/pending as glitch_clock
   glitch: lli_top FF crossing worst 0.457 at _04173_ (limit 0.25)
   glitch: MISS 52 crossing nets above 0.25, worst _04173_ at 0.457, listed in signoff/pending as glitch_crossing
   glitch: PASS (lli_top FF)
   1 flat_timing: MISS hold WNS -55.8 ps under crosstalk, listed in signoff/pending as crosstalk_hold
   1 flat_timing: MISS hold WNS -70.2 ps under crosstalk, listed in signoff/pending as crosstalk_hold
   1 flat_timing: MISS setup WNS -252.9 ps under crosstalk, listed in signoff/pending as crosstalk_setup
   3 flat_timing: PASS (func FF)
   3 flat_timing: PASS (func SS)
   3 flat_timing: PASS (shift FF)
   3 flat_timing: PASS (shift SS)

Worst paths
-----------

The worst setup paths at SS and hold paths at FF of each level, as built and
under the crosstalk bound, and of the flat timing as built and under the
bound, by start and end, with the parts and the limit as defined in run
record r40.

.. code-block:: text

   lli_shard SS crosstalk setup  -242.5 u_lookup.match_address[8]$_DFF_P_/QN -> u_lookup.checked_window_slot[9]$_DFF_P_/D cells 955.3 wires 41.6 launch 401.8 capture 180.2 limit cells
   lli_shard SS crosstalk setup  -241.0 u_lookup.match_address[8]$_DFF_P_/QN -> u_lookup.checked_window_slot[3]$_DFF_P_/D cells 959.0 wires 37.1 launch 401.8 capture 180.1 limit cells
   lli_shard SS crosstalk setup  -240.8 u_lookup.match_address[8]$_DFF_P_/QN -> u_lookup.checked_window_slot[8]$_DFF_P_/D cells 951.8 wires 41.5 launch 401.8 capture 180.3 limit cells
   lli_shard SS crosstalk setup  -240.1 u_lookup.match_address[3]$_DFF_P_/QN -> u_lookup.checked_window_slot[2]$_DFF_P_/D cells 969.8 wires 47.7 launch 365.3 capture 175.6 limit cells
   lli_shard SS crosstalk setup  -236.5 u_lookup.match_address[3]$_DFF_P_/QN -> u_lookup.checked_window_slot[7]$_DFF_P_/D cells 965.6 wires 48.3 launch 365.3 capture 175.8 limit cells
   lli_shard SS built setup     5.8 core_rst_n -> u_window.g_entry[13].u_entry.state[1]$_SDFFE_PP0P_/D cells 121.0 wires 27.9 launch 987.0 capture 201.0 limit clock
   lli_shard SS built setup     6.3 core_rst_n -> u_window.g_entry[17].u_entry.state[0]$_SDFFE_PP0P_/D cells 121.0 wires 27.8 launch 987.0 capture 201.2 limit clock
   lli_shard SS built setup     6.6 core_rst_n -> u_window.last_taken[10]$_SDFFE_PP0P_/D cells 124.9 wires 26.6 launch 987.0 capture 201.8 limit clock
   lli_shard SS built setup     6.8 core_rst_n -> u_window.pick[22]$_SDFF_PP0_/D cells 133.5 wires 29.8 launch 986.7 capture 202.0 limit clock
   lli_shard SS built setup     7.9 core_rst_n -> u_window.last_taken[12]$_SDFFE_PP0P_/D cells 118.9 wires 28.6 launch 987.0 capture 201.3 limit clock
   lli_shard FF crosstalk hold   -27.4 ins_slot[7] -> arrival_slot[7]$_DFF_P_/D cells 27.9 wires 2.7 launch 120.3 capture 162.0 limit clock
   lli_shard FF crosstalk hold   -26.7 ins_slot[4] -> arrival_slot[4]$_DFF_P_/D cells 27.8 wires 3.0 launch 120.3 capture 161.5 limit clock
   lli_shard FF crosstalk hold   -26.0 ins_addr[36] -> arrival_address[36]$_DFF_P_/D cells 31.8 wires 2.5 launch 120.5 capture 166.3 limit clock
   lli_shard FF crosstalk hold   -25.9 ins_slot[1] -> arrival_slot[1]$_DFF_P_/D cells 28.3 wires 3.3 launch 120.3 capture 161.5 limit clock
   lli_shard FF crosstalk hold   -25.7 ins_slot[6] -> arrival_slot[6]$_DFF_P_/D cells 28.6 wires 3.6 launch 120.3 capture 162.0 limit clock
   lli_shard FF built hold    11.7 u_engine.match[2]$_DFFE_PP_/QN -> u_engine.match[1]$_DFFE_PP_/SI cells 0.0 wires 0.1 launch 145.4 capture 139.9 limit wires
   lli_shard FF built hold    11.7 u_engine.job_address[24]$_DFFE_PP_/QN -> u_engine.job_address[20]$_DFFE_PP_/SI cells 0.0 wires 0.1 launch 143.1 capture 135.7 limit wires
   lli_shard FF built hold    11.9 u_engine.job_address[19]$_DFFE_PP_/QN -> u_engine.job_address[18]$_DFFE_PP_/SI cells 0.0 wires 0.1 launch 143.3 capture 135.8 limit wires
   lli_shard FF built hold    12.0 u_engine.kicks[2]$_DFFE_PP_/QN -> kick_limit[3]$_SDFF_PP0_/SI cells 0.0 wires 0.1 launch 150.6 capture 147.0 limit wires
   lli_shard FF built hold    12.3 u_engine.match[3]$_DFFE_PP_/QN -> u_engine.good[3]$_DFFE_PP_/SI cells 0.0 wires 0.2 launch 145.8 capture 139.7 limit wires
   lli_top SS crosstalk setup  -212.9 u_shard3/st_clear_busy[1] -> u_segment.clear_busy[1]$_SDFF_PP0_/D cells 778.4 wires 108.1 launch 498.6 capture 232.8 limit clock
   lli_top SS crosstalk setup  -187.6 u_page_buffer.read_select[1]$_DFFE_PP_/QN -> u_drain.drain_data[170]$_DFF_P_/D cells 861.9 wires 60.2 launch 481.2 capture 229.0 limit clock
   lli_top SS crosstalk setup  -164.1 u_distributor.append_data[158]$_DFF_P_/QN -> u_page_buffer.u_ram7.u_macro/wd_in[30] cells 804.8 wires 69.1 launch 510.0 capture 235.2 limit clock
   lli_top SS crosstalk setup  -161.6 u_page_buffer.read_select[1]$_DFFE_PP_/QN -> u_drain.drain_data[250]$_DFF_P_/D cells 824.4 wires 73.0 launch 481.2 capture 228.4 limit clock
   lli_top SS crosstalk setup  -159.2 u_page_buffer.read_select[1]$_DFFE_PP_/QN -> u_drain.drain_data[165]$_DFF_P_/D cells 842.0 wires 52.0 launch 481.2 capture 229.0 limit clock
   lli_top SS built setup    98.3 drain_ready -> u_drain.load_count[1]$_SDFFE_PP0P_/D cells 286.1 wires 7.9 launch 827.9 capture 283.9 limit clock
   lli_top SS built setup    99.6 drain_ready -> u_drain.u_output_gate.u_cell/ENA cells 145.1 wires 5.5 launch 828.0 capture - limit cells
   lli_top SS built setup   103.6 drain_ready -> u_drain.load_count[0]$_SDFFE_PP0P_/D cells 283.1 wires 8.0 launch 827.9 capture 283.3 limit clock
   lli_top SS built setup   110.2 u_page_buffer.read_select[1]$_DFFE_PP_/QN -> u_drain.drain_data[170]$_DFF_P_/D cells 662.7 wires 40.3 launch 415.6 capture 280.2 limit cells
   lli_top SS built setup   112.4 u_page_buffer.read_select[1]$_DFFE_PP_/QN -> u_drain.drain_data[165]$_DFF_P_/D cells 665.1 wires 35.7 launch 415.6 capture 280.2 limit cells
   lli_top FF crosstalk hold   -36.5 core_rst_n -> shard_reset_n[2]$_DFF_P_/D cells 50.4 wires 3.1 launch 178.4 capture 252.3 limit clock
   lli_top FF crosstalk hold   -34.6 u_shard3/res_slot[1] -> u_response.merged_slot[1]$_SDFF_PP0_/D cells 5.7 wires 4.7 launch 224.5 capture 253.7 limit clock
   lli_top FF crosstalk hold   -34.0 u_distributor.append_data[95]$_DFF_P_/QN -> u_append.line[2]$_SDFF_PP0_/SI cells 26.8 wires 1.9 launch 176.9 capture 262.8 limit clock
   lli_top FF crosstalk hold   -32.9 req_wr_data[152] -> u_distributor.append_data[152]$_DFF_P_/D cells 50.2 wires 0.5 launch 177.9 capture 245.8 limit clock
   lli_top FF crosstalk hold   -32.4 req_wr_data[122] -> u_distributor.append_data[122]$_DFF_P_/D cells 50.6 wires 0.5 launch 177.8 capture 245.7 limit clock
   lli_top FF built hold    13.3 cfg_addr[0] -> u_register_port.access_index[0]$_DFF_P_/D cells 37.8 wires 0.5 launch 56.0 capture 66.0 limit cells
   lli_top FF built hold    13.5 cfg_wdata[26] -> u_register_port.access_write_data[26]$_DFF_P_/D cells 38.1 wires 0.6 launch 56.1 capture 66.2 limit cells
   lli_top FF built hold    14.7 cfg_addr[7] -> u_register_port.access_index[7]$_DFF_P_/D cells 40.4 wires 0.3 launch 56.1 capture 66.9 limit cells
   lli_top FF built hold    14.8 cfg_write -> u_register_port.access_write$_DFF_P_/D cells 40.4 wires 0.3 launch 56.0 capture 66.7 limit cells
   lli_top FF built hold    14.9 cfg_wdata[1] -> u_register_port.access_write_data[1]$_DFF_P_/D cells 40.5 wires 0.4 launch 56.2 capture 66.9 limit cells
   flat func_SS worst setup    28.1 u_shard3/u_window.g_entry[17].u_entry.slot[8]$_DFF_P_/QN -> u_shard3/g_way[3].u_way.u_bank.u_macro/addr_in[5] cells 736.6 wires 19.9 launch 446.3 capture 286.6 limit cells
   flat func_SS worst setup    28.1 u_shard1/u_window.g_entry[17].u_entry.slot[8]$_DFF_P_/QN -> u_shard1/g_way[3].u_way.u_bank.u_macro/addr_in[5] cells 736.6 wires 19.9 launch 447.4 capture 287.6 limit cells
   flat func_SS worst setup    28.1 u_shard0/u_window.g_entry[17].u_entry.slot[8]$_DFF_P_/QN -> u_shard0/g_way[3].u_way.u_bank.u_macro/addr_in[5] cells 736.6 wires 19.9 launch 447.9 capture 288.1 limit cells
   flat func_SS worst setup    28.1 u_shard2/u_window.g_entry[17].u_entry.slot[8]$_DFF_P_/QN -> u_shard2/g_way[3].u_way.u_bank.u_macro/addr_in[5] cells 736.6 wires 19.9 launch 448.3 capture 288.4 limit cells
   flat func_SS worst setup    32.1 u_shard3/u_engine.job_address[2]$_DFFE_PP_/QN -> u_shard3/g_way[2].u_way.u_bank.u_macro/addr_in[5] cells 795.9 wires 11.1 launch 397.5 capture 285.7 limit cells
   flat func_SS worst hold    30.0 u_shard2/u_engine.job_address[19]$_DFFE_PP_/QN -> u_shard2/u_engine.job_address[18]$_DFFE_PP_/SI cells 0.0 wires 0.1 launch 336.4 capture 336.5 limit clock
   flat func_SS worst hold    30.0 u_shard1/u_engine.job_address[19]$_DFFE_PP_/QN -> u_shard1/u_engine.job_address[18]$_DFFE_PP_/SI cells 0.0 wires 0.1 launch 335.6 capture 335.6 limit wires
   flat func_SS worst hold    30.0 u_shard3/u_engine.job_address[19]$_DFFE_PP_/QN -> u_shard3/u_engine.job_address[18]$_DFFE_PP_/SI cells 0.0 wires 0.1 launch 334.6 capture 334.5 limit wires
   flat func_SS worst hold    30.0 u_shard0/u_engine.job_address[19]$_DFFE_PP_/QN -> u_shard0/u_engine.job_address[18]$_DFFE_PP_/SI cells 0.0 wires 0.1 launch 336.0 capture 336.1 limit wires
   flat func_SS worst hold    30.1 u_shard1/u_engine.job_address[24]$_DFFE_PP_/QN -> u_shard1/u_engine.job_address[20]$_DFFE_PP_/SI cells 0.0 wires 0.1 launch 335.6 capture 335.6 limit wires
   flat func_FF worst setup   268.6 drain_ready -> u_drain.u_output_gate.u_cell/ENA cells 76.6 wires 5.9 launch 703.3 capture - limit cells
   flat func_FF worst setup   282.1 drain_ready -> u_drain.load_count[1]$_SDFFE_PP0P_/D cells 141.8 wires 8.4 launch 703.3 capture 182.3 limit clock
   flat func_FF worst setup   283.8 drain_ready -> u_drain.load_count[0]$_SDFFE_PP0P_/D cells 139.8 wires 8.5 launch 703.3 capture 181.9 limit clock
   flat func_FF worst setup   299.1 drain_ready -> u_drain.stall$_SDFF_PP0_/D cells 105.7 wires 18.8 launch 703.3 capture 175.2 limit clock
   flat func_FF worst setup   304.0 drain_ready -> u_drain.drain_seg[0]$_SDFFE_PP0P_/D cells 123.7 wires 8.6 launch 703.3 capture 186.7 limit clock
   flat func_FF worst hold    11.7 u_shard3/u_engine.match[2]$_DFFE_PP_/QN -> u_shard3/u_engine.match[1]$_DFFE_PP_/SI cells 0.0 wires 0.1 launch 199.0 capture 201.3 limit clock
   flat func_FF worst hold    11.7 u_shard2/u_engine.match[2]$_DFFE_PP_/QN -> u_shard2/u_engine.match[1]$_DFFE_PP_/SI cells 0.0 wires 0.1 launch 200.2 capture 202.6 limit clock
   flat func_FF worst hold    11.7 u_shard1/u_engine.match[2]$_DFFE_PP_/QN -> u_shard1/u_engine.match[1]$_DFFE_PP_/SI cells 0.0 wires 0.1 launch 199.7 capture 202.1 limit clock
   flat func_FF worst hold    11.7 u_shard0/u_engine.match[2]$_DFFE_PP_/QN -> u_shard0/u_engine.match[1]$_DFFE_PP_/SI cells 0.0 wires 0.1 launch 200.1 capture 202.5 limit clock
   flat func_FF worst hold    11.7 u_shard0/u_engine.job_address[24]$_DFFE_PP_/QN -> u_shard0/u_engine.job_address[20]$_DFFE_PP_/SI cells 0.0 wires 0.1 launch 197.7 capture 198.4 limit clock
   flat crosstalk func_SS worst setup  -252.9 u_shard3/st_clear_busy[1]$_SDFF_PP0_/QN -> u_segment.clear_busy[1]$_SDFF_PP0_/D cells 838.9 wires 113.9 launch 472.3 capture 232.8 limit clock
   flat crosstalk func_SS worst setup  -242.9 u_shard3/u_lookup.match_address[8]$_DFF_P_/QN -> u_shard3/u_lookup.checked_window_slot[9]$_DFF_P_/D cells 955.3 wires 41.6 launch 516.7 capture 235.1 limit clock
   flat crosstalk func_SS worst setup  -242.8 u_shard2/u_lookup.match_address[8]$_DFF_P_/QN -> u_shard2/u_lookup.checked_window_slot[9]$_DFF_P_/D cells 955.3 wires 41.6 launch 512.3 capture 243.8 limit clock
   flat crosstalk func_SS worst setup  -242.8 u_shard1/u_lookup.match_address[8]$_DFF_P_/QN -> u_shard1/u_lookup.checked_window_slot[9]$_DFF_P_/D cells 955.3 wires 41.6 launch 510.1 capture 244.0 limit clock
   flat crosstalk func_SS worst setup  -242.7 u_shard0/u_lookup.match_address[8]$_DFF_P_/QN -> u_shard0/u_lookup.checked_window_slot[9]$_DFF_P_/D cells 955.3 wires 41.6 launch 508.3 capture 246.8 limit clock
   flat crosstalk func_SS worst hold   -51.6 u_shard3/res_slot[10]$_SDFF_PP0_/QN -> u_response.merged_slot[10]$_SDFF_PP0_/D cells 50.2 wires 12.4 launch 308.0 capture 401.6 limit clock
   flat crosstalk func_SS worst hold   -50.6 u_shard3/st_credit$_SDFF_PP0_/QN -> u_append.credit_return[3]$_SDFF_PP0_/D cells 65.6 wires 10.8 launch 293.6 capture 399.7 limit clock
   flat crosstalk func_SS worst hold   -49.6 u_shard3/res_slot[1]$_SDFF_PP0_/QN -> u_response.merged_slot[1]$_SDFF_PP0_/D cells 63.9 wires 8.5 launch 295.9 capture 397.0 limit clock
   flat crosstalk func_SS worst hold   -48.2 u_shard3/u_window.g_entry[5].u_entry.slot[10]$_DFF_P_/QN -> u_registers.scratch[7]$_SDFF_PP0_/SI cells 83.4 wires 17.3 launch 269.4 capture 409.2 limit clock
   flat crosstalk func_SS worst hold   -48.2 u_shard3/res_slot[8]$_SDFF_PP0_/QN -> u_response.merged_slot[8]$_SDFF_PP0_/D cells 61.7 wires 12.9 launch 299.5 capture 401.6 limit clock
   flat crosstalk func_FF worst setup   224.4 drain_ready -> u_drain.load_count[0]$_SDFFE_PP0P_/D cells 160.5 wires 12.0 launch 703.8 capture 148.8 limit clock
   flat crosstalk func_FF worst setup   232.0 drain_ready -> u_drain.u_output_gate.u_cell/ENA cells 89.5 wires 8.2 launch 703.9 capture - limit cells
   flat crosstalk func_FF worst setup   234.9 drain_ready -> u_drain.load_count[1]$_SDFFE_PP0P_/D cells 161.6 wires 11.8 launch 703.8 capture 159.9 limit clock
   flat crosstalk func_FF worst setup   255.2 drain_ready -> u_drain.stall$_SDFF_PP0_/D cells 116.2 wires 22.8 launch 703.8 capture 147.3 limit clock
   flat crosstalk func_FF worst setup   257.2 drain_ready -> u_drain.drain_seg[0]$_SDFFE_PP0P_/D cells 143.4 wires 12.5 launch 703.9 capture 164.4 limit clock
   flat crosstalk func_FF worst hold   -55.8 u_shard3/res_slot[1]$_SDFF_PP0_/QN -> u_response.merged_slot[1]$_SDFF_PP0_/D cells 28.7 wires 9.2 launch 175.8 capture 253.7 limit clock
   flat crosstalk func_FF worst hold   -52.1 u_shard3/res_slot[3]$_SDFF_PP0_/QN -> u_response.merged_slot[3]$_SDFF_PP0_/D cells 24.1 wires 9.7 launch 182.9 capture 253.1 limit clock
   flat crosstalk func_FF worst hold   -48.2 u_shard3/res_slot[7]$_SDFF_PP0_/QN -> u_response.merged_slot[7]$_SDFF_PP0_/D cells 32.5 wires 12.7 launch 175.9 capture 253.7 limit clock
   flat crosstalk func_FF worst hold   -47.2 u_shard3/res_slot[5]$_SDFF_PP0_/QN -> u_response.merged_slot[5]$_SDFF_PP0_/D cells 31.6 wires 12.3 launch 177.8 capture 253.2 limit clock
   flat crosstalk func_FF worst hold   -45.9 u_shard3/res_slot[10]$_SDFF_PP0_/QN -> u_response.merged_slot[10]$_SDFF_PP0_/D cells 29.3 wires 12.6 launch 182.7 capture 254.9 limit clock
