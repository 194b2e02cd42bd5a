name,figure,value
saki_efe,bench_decap_last_latency,9
saki_efe,bench_decap_rate_256_pct,100
saki_efe,bench_decap_rate_512_pct,100
saki_efe,bench_encap_cycles_1500,25
saki_efe,bench_encap_first_latency,10
saki_efe,bench_encap_rate_256_pct,100
saki_efe,bench_encap_rate_512_pct,100
saki_efe,bench_full_end_ns,8159
saki_efe,bench_full_start_ns,1007
saki_efe,bench_idle_end_ns,10711
saki_efe,bench_idle_start_ns,8512
saki_efe,cell_area_um2,12877.8
saki_efe,core_area_um2,47057.2
saki_efe,die_area_um2,49380.7
saki_efe,excepted_endpoints,4172
saki_efe,exceptions,37
saki_efe,hold_slack_ns,0.012394
saki_efe,max_delays_ns,20.35
saki_efe,period_ns,1
saki_efe,power_mw,114.919
saki_efe,setup_slack_ns,0.019711
saki_efe,synth_cells,71778
saki_efe,timed_endpoints,143416
saki_efe,wire_length_um,855370
saki_efe_fixes,bench_decap_last_latency,9
saki_efe_fixes,bench_decap_rate_256_pct,100
saki_efe_fixes,bench_decap_rate_512_pct,100
saki_efe_fixes,bench_encap_cycles_1500,25
saki_efe_fixes,bench_encap_first_latency,10
saki_efe_fixes,bench_encap_rate_256_pct,100
saki_efe_fixes,bench_encap_rate_512_pct,100
saki_efe_fixes,bench_full_end_ns,8159
saki_efe_fixes,bench_full_start_ns,1007
saki_efe_fixes,bench_idle_end_ns,10711
saki_efe_fixes,bench_idle_start_ns,8512
saki_efe_fixes,cell_area_um2,12937
saki_efe_fixes,core_area_um2,47057.2
saki_efe_fixes,die_area_um2,49380.7
saki_efe_fixes,excepted_endpoints,4172
saki_efe_fixes,exceptions,37
saki_efe_fixes,hold_slack_ns,0.007424
saki_efe_fixes,max_delays_ns,20.35
saki_efe_fixes,period_ns,1
saki_efe_fixes,power_mw,115.033
saki_efe_fixes,setup_slack_ns,0.017286
saki_efe_fixes,synth_cells,70874
saki_efe_fixes,timed_endpoints,143344
saki_efe_fixes,wire_length_um,870631
saki_efe_seq_exhausted,bench_decap_last_latency,9
saki_efe_seq_exhausted,bench_decap_rate_256_pct,100
saki_efe_seq_exhausted,bench_decap_rate_512_pct,100
saki_efe_seq_exhausted,bench_encap_cycles_1500,25
saki_efe_seq_exhausted,bench_encap_first_latency,10
saki_efe_seq_exhausted,bench_encap_rate_256_pct,100
saki_efe_seq_exhausted,bench_encap_rate_512_pct,100
saki_efe_seq_exhausted,bench_full_end_ns,8159
saki_efe_seq_exhausted,bench_full_start_ns,1007
saki_efe_seq_exhausted,bench_idle_end_ns,10711
saki_efe_seq_exhausted,bench_idle_start_ns,8512
saki_efe_seq_exhausted,cell_area_um2,12899.2
saki_efe_seq_exhausted,core_area_um2,47057.2
saki_efe_seq_exhausted,die_area_um2,49380.7
saki_efe_seq_exhausted,excepted_endpoints,4172
saki_efe_seq_exhausted,exceptions,37
saki_efe_seq_exhausted,hold_slack_ns,0.012394
saki_efe_seq_exhausted,max_delays_ns,20.35
saki_efe_seq_exhausted,period_ns,1
saki_efe_seq_exhausted,power_mw,114.947
saki_efe_seq_exhausted,setup_slack_ns,0.019709
saki_efe_seq_exhausted,synth_cells,71104
saki_efe_seq_exhausted,timed_endpoints,143472
saki_efe_seq_exhausted,wire_length_um,861557
saki_efe_square,bench_decap_last_latency,9
saki_efe_square,bench_decap_rate_256_pct,100
saki_efe_square,bench_decap_rate_512_pct,100
saki_efe_square,bench_encap_cycles_1500,25
saki_efe_square,bench_encap_first_latency,10
saki_efe_square,bench_encap_rate_256_pct,100
saki_efe_square,bench_encap_rate_512_pct,100
saki_efe_square,bench_full_end_ns,8159
saki_efe_square,bench_full_start_ns,1007
saki_efe_square,bench_idle_end_ns,10711
saki_efe_square,bench_idle_start_ns,8512
saki_efe_square,cell_area_um2,12941.6
saki_efe_square,core_area_um2,46947.2
saki_efe_square,die_area_um2,49317.3
saki_efe_square,die_aspect,1.00122
saki_efe_square,excepted_endpoints,4172
saki_efe_square,exceptions,37
saki_efe_square,hold_slack_ns,0.005535
saki_efe_square,max_delays_ns,20.35
saki_efe_square,period_ns,1
saki_efe_square,power_mw,114.489
saki_efe_square,setup_slack_ns,0.033151
saki_efe_square,synth_cells,70874
saki_efe_square,timed_endpoints,143344
saki_efe_square,wire_length_um,813336
