name,figure,value
lli_shard,bench_append_rate,0.5
lli_shard,bench_cycles,15864
lli_shard,bench_lookup_latency,10
lli_shard,bench_lookup_rate,1
lli_shard,cell_area_um2,2788
lli_shard,core_area_um2,11133.6
lli_shard,die_area_um2,12063.9
lli_shard,excepted_endpoints,0
lli_shard,exceptions,2
lli_shard,hold_slack_ns,0.011226
lli_shard,period_ns,1
lli_shard,power_mw,31.9957
lli_shard,setup_slack_ns,0.010528
lli_shard,synth_cells,16117
lli_shard,timed_endpoints,11844
lli_shard,wire_length_um,159584
lli_top,bench_append_rate,0.5
lli_top,bench_cycles,15864
lli_top,bench_lookup_latency,10
lli_top,bench_lookup_rate,1
lli_top,cell_area_um2,2069.14
lli_top,core_area_um2,103749
lli_top,die_area_um2,109510
lli_top,excepted_endpoints,440
lli_top,exceptions,10
lli_top,hold_slack_ns,0.012748
lli_top,max_delays_ns,11
lli_top,period_ns,1
lli_top,power_mw,188.25
lli_top,setup_slack_ns,0.101344
lli_top,synth_cells,6077
lli_top,timed_endpoints,11724
lli_top,wire_length_um,372776
