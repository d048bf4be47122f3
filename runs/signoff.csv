name,figure,value
geneve_decap,bench_core_reset_aborted_descriptors,1
geneve_decap,bench_core_reset_closed_frames,6
geneve_decap,bench_core_reset_input_discards,4
geneve_decap,bench_core_reset_one_beat_frames,3
geneve_decap,bench_core_reset_slverr,2
geneve_decap,bench_cycles,2800
geneve_decap,bench_first_beat_latency_cycles,14
geneve_decap,bench_line_rate_pct,100
geneve_decap,bench_long_walk_latency_cycles,11
geneve_decap,bench_option_placements,3245
geneve_decap,bench_option_sweep_frames,2194
geneve_decap,bench_overload_latency_cycles,11
geneve_decap,bench_rate_k1_pct,100
geneve_decap,bench_rate_k2_pct,100
geneve_decap,bench_rate_k3_pct,100
geneve_decap,bench_rate_k4_pct,100
geneve_decap,bench_rate_k5_pct,100
geneve_decap,bench_rate_k6_pct,100
geneve_decap,bench_rate_latency_cycles,11
geneve_decap,bench_rate_mix_drop_0_latency_cycles,11
geneve_decap,bench_rate_mix_drop_0_pct,100
geneve_decap,bench_rate_mix_drop_b_latency_cycles,11
geneve_decap,bench_rate_mix_drop_b_pct,100
geneve_decap,bench_rate_one_beat_groups_latency_cycles,9
geneve_decap,bench_rate_one_beat_groups_pct,100
geneve_decap,bench_rate_per_beat_k1_pct,100
geneve_decap,bench_rate_per_beat_k2_pct,100
geneve_decap,bench_rate_plain_tunnel_latency_cycles,9
geneve_decap,bench_rate_plain_tunnel_pct,100
geneve_decap,bench_single_frame_latency_cycles,8
geneve_decap,bench_strip_offsets_seen,17
geneve_decap,bench_traffic_end_ns,4437
geneve_decap,bench_traffic_start_ns,2104.6
geneve_decap,bench_two_ahead_latency_cycles,14
geneve_decap,bench_vni_entries_loaded,460
geneve_decap,bench_workload_latency_cycles,8
geneve_decap,cell_area_um2,13475.1
geneve_decap,core_area_um2,44836.4
geneve_decap,die_area_um2,46722.5
geneve_decap,excepted_endpoints,8
geneve_decap,exceptions,6
geneve_decap,hold_slack_ns,0.005198
geneve_decap,max_delays_ns,0.8333
geneve_decap,period_ns,0.8333
geneve_decap,power_mw,118.793
geneve_decap,setup_slack_ns,0.003236
geneve_decap,synth_cells,72324
geneve_decap,timed_endpoints,72220
geneve_decap,wire_length_um,1.08424e+06
