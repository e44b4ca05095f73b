name,figure,value
loris_mbr-base,bench_append_rate_pct,100
loris_mbr-base,bench_full_append_rate_pct,100
loris_mbr-base,bench_replay_full_miss_rate_pct,99.59
loris_mbr-base,bench_replay_hit_latency_cycles,4
loris_mbr-base,bench_replay_miss_rate_pct,70.82
loris_mbr-base,bench_replay_rate_pct,100
loris_mbr-base,cell_area_um2,19035.9
loris_mbr-base,core_area_um2,48071.7
loris_mbr-base,die_area_um2,50023.8
loris_mbr-base,excepted_endpoints,6
loris_mbr-base,exceptions,8
loris_mbr-base,hold_slack_ns,0.014223
loris_mbr-base,max_delays_ns,0.9009
loris_mbr-base,period_ns,0.9009
loris_mbr-base,power_mw,190.266
loris_mbr-base,setup_slack_ns,0.027676
loris_mbr-base,synth_cells,91059
loris_mbr-base,timed_endpoints,134121
loris_mbr-base,wire_length_um,1.04268e+06
loris_mbr-revb,bench_append_rate_pct,100
loris_mbr-revb,bench_full_append_rate_pct,100
loris_mbr-revb,bench_replay_full_miss_rate_pct,99.59
loris_mbr-revb,bench_replay_hit_latency_cycles,4
loris_mbr-revb,bench_replay_miss_rate_pct,70.82
loris_mbr-revb,bench_replay_rate_pct,100
loris_mbr-revb,cell_area_um2,19064.9
loris_mbr-revb,core_area_um2,48071.7
loris_mbr-revb,die_area_um2,50023.8
loris_mbr-revb,excepted_endpoints,6
loris_mbr-revb,exceptions,8
loris_mbr-revb,hold_slack_ns,0.003762
loris_mbr-revb,max_delays_ns,0.9009
loris_mbr-revb,period_ns,0.9009
loris_mbr-revb,power_mw,190.29
loris_mbr-revb,setup_slack_ns,0.033132
loris_mbr-revb,synth_cells,89835
loris_mbr-revb,timed_endpoints,134201
loris_mbr-revb,wire_length_um,1.05e+06
