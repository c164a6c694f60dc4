name,figure,value
lli_shard,bench_append_rate,0.5
lli_shard,bench_cycles,15468
lli_shard,bench_lookup_latency,10
lli_shard,bench_lookup_rate,1
lli_shard,cell_area_um2,2654.41
lli_shard,core_area_um2,11133.6
lli_shard,die_area_um2,12063.9
lli_shard,excepted_endpoints,0
lli_shard,exceptions,2
lli_shard,hold_slack_ns,0.013565
lli_shard,period_ns,1.111
lli_shard,power_mw,41.9861
lli_shard,setup_slack_ns,0.045702
lli_shard,synth_cells,16093
lli_shard,timed_endpoints,11724
lli_shard,wire_length_um,158608
