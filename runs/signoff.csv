name,figure,value
loris_mbr-base,bench_append_rate_pct,100
loris_mbr-base,bench_full_append_rate_pct,100
loris_mbr-base,bench_replay_full_miss_rate_pct,99.59
loris_mbr-base,bench_replay_hit_latency_cycles,3
loris_mbr-base,bench_replay_miss_rate_pct,70.82
loris_mbr-base,bench_replay_rate_pct,100
loris_mbr-base,cell_area_um2,19599.7
loris_mbr-base,core_area_um2,48071.7
loris_mbr-base,die_area_um2,50023.8
loris_mbr-base,excepted_endpoints,6
loris_mbr-base,exceptions,8
loris_mbr-base,hold_slack_ns,0.013378
loris_mbr-base,max_delays_ns,0.9009
loris_mbr-base,period_ns,0.9009
loris_mbr-base,power_mw,191.957
loris_mbr-base,setup_slack_ns,0.024777
loris_mbr-base,synth_cells,90876
loris_mbr-base,timed_endpoints,134161
loris_mbr-base,wire_length_um,1.00529e+06
loris_mbr-revb,bench_append_rate_pct,100
loris_mbr-revb,bench_full_append_rate_pct,100
loris_mbr-revb,bench_replay_full_miss_rate_pct,99.59
loris_mbr-revb,bench_replay_hit_latency_cycles,3
loris_mbr-revb,bench_replay_miss_rate_pct,70.82
loris_mbr-revb,bench_replay_rate_pct,100
loris_mbr-revb,cell_area_um2,19630.2
loris_mbr-revb,core_area_um2,48071.7
loris_mbr-revb,die_area_um2,50023.8
loris_mbr-revb,excepted_endpoints,6
loris_mbr-revb,exceptions,8
loris_mbr-revb,hold_slack_ns,0.004868
loris_mbr-revb,max_delays_ns,0.9009
loris_mbr-revb,period_ns,0.9009
loris_mbr-revb,power_mw,191.988
loris_mbr-revb,setup_slack_ns,0.012737
loris_mbr-revb,synth_cells,90914
loris_mbr-revb,timed_endpoints,134241
loris_mbr-revb,wire_length_um,1.01016e+06
