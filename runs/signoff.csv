name,figure,value
hitbuf,bench_ahreq_per_cycle,1
hitbuf,bench_ahrsp_per_cycle,1
hitbuf,bench_cand_per_cycle,4
hitbuf,bench_commit_per_cycle,4
hitbuf,bench_dupd_latency_cycles,6
hitbuf,bench_phase2_cand_per_cycle,2
hitbuf,bench_random_cand_per_cycle,2.95
hitbuf,bench_random_commit_per_cycle,2.94
hitbuf,bench_ret_per_cycle,1
hitbuf,cell_area_um2,4193.97
hitbuf,core_area_um2,58800.6
hitbuf,die_area_um2,59336.4
hitbuf,excepted_endpoints,1632
hitbuf,exceptions,6
hitbuf,hold_slack_ns,0.004374
hitbuf,max_delays_ns,0.937
hitbuf,period_ns,0.937
hitbuf,power_mw,179.208
hitbuf,setup_slack_ns,0.034627
hitbuf,synth_cells,16867
hitbuf,timed_endpoints,22442
hitbuf,wire_length_um,368340
hitbuf_anyhit,bench_ahreq_per_cycle,1
hitbuf_anyhit,bench_ahrsp_per_cycle,1
hitbuf_anyhit,bench_cand_per_cycle,4
hitbuf_anyhit,bench_commit_per_cycle,4
hitbuf_anyhit,bench_dupd_latency_cycles,6
hitbuf_anyhit,bench_phase2_cand_per_cycle,2
hitbuf_anyhit,bench_random_cand_per_cycle,2.95
hitbuf_anyhit,bench_random_commit_per_cycle,2.94
hitbuf_anyhit,bench_ret_per_cycle,1
hitbuf_anyhit,cell_area_um2,1242.65
hitbuf_anyhit,core_area_um2,2272.18
hitbuf_anyhit,die_area_um2,2380.24
hitbuf_anyhit,excepted_endpoints,0
hitbuf_anyhit,exceptions,2
hitbuf_anyhit,hold_slack_ns,0.011083
hitbuf_anyhit,period_ns,0.937
hitbuf_anyhit,power_mw,7.73113
hitbuf_anyhit,setup_slack_ns,0.044229
hitbuf_anyhit,synth_cells,5903
hitbuf_anyhit,timed_endpoints,9278
hitbuf_anyhit,wire_length_um,49981.2
hitbuf_bank,bench_ahreq_per_cycle,1
hitbuf_bank,bench_ahrsp_per_cycle,1
hitbuf_bank,bench_cand_per_cycle,4
hitbuf_bank,bench_commit_per_cycle,4
hitbuf_bank,bench_dupd_latency_cycles,6
hitbuf_bank,bench_phase2_cand_per_cycle,2
hitbuf_bank,bench_random_cand_per_cycle,2.95
hitbuf_bank,bench_random_commit_per_cycle,2.94
hitbuf_bank,bench_ret_per_cycle,1
hitbuf_bank,cell_area_um2,3209.12
hitbuf_bank,core_area_um2,8196.79
hitbuf_bank,die_area_um2,8437.13
hitbuf_bank,excepted_endpoints,0
hitbuf_bank,exceptions,2
hitbuf_bank,hold_slack_ns,0.008811
hitbuf_bank,period_ns,0.937
hitbuf_bank,power_mw,40.6336
hitbuf_bank,setup_slack_ns,0.026743
hitbuf_bank,synth_cells,16482
hitbuf_bank,timed_endpoints,20154
hitbuf_bank,wire_length_um,198389
