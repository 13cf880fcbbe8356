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
hitbuf,cell_area_um2,4270.2
hitbuf,core_area_um2,58800.6
hitbuf,die_area_um2,59336.4
hitbuf,excepted_endpoints,1632
hitbuf,exceptions,6
hitbuf,hold_slack_ns,0.00602
hitbuf,max_delays_ns,0.937
hitbuf,period_ns,0.937
hitbuf,power_mw,179.517
hitbuf,setup_slack_ns,0.062583
hitbuf,synth_cells,16943
hitbuf,timed_endpoints,22442
hitbuf,wire_length_um,393121
hitbuf_1200,bench_ahreq_per_cycle,1
hitbuf_1200,bench_ahrsp_per_cycle,1
hitbuf_1200,bench_cand_per_cycle,4
hitbuf_1200,bench_commit_per_cycle,4
hitbuf_1200,bench_dupd_latency_cycles,6
hitbuf_1200,bench_phase2_cand_per_cycle,2
hitbuf_1200,bench_random_cand_per_cycle,2.95
hitbuf_1200,bench_random_commit_per_cycle,2.94
hitbuf_1200,bench_ret_per_cycle,1
hitbuf_1200,cell_area_um2,4261.27
hitbuf_1200,core_area_um2,58800.6
hitbuf_1200,die_area_um2,59336.4
hitbuf_1200,excepted_endpoints,1632
hitbuf_1200,exceptions,6
hitbuf_1200,hold_slack_ns,0.010013
hitbuf_1200,max_delays_ns,0.833
hitbuf_1200,period_ns,0.833
hitbuf_1200,power_mw,201.862
hitbuf_1200,setup_slack_ns,0.016004
hitbuf_1200,synth_cells,16813
hitbuf_1200,timed_endpoints,22442
hitbuf_1200,wire_length_um,403981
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
hitbuf_anyhit,power_mw,7.7312
hitbuf_anyhit,setup_slack_ns,0.044229
hitbuf_anyhit,synth_cells,5903
hitbuf_anyhit,timed_endpoints,9278
hitbuf_anyhit,wire_length_um,49981.2
hitbuf_anyhit_1200,bench_ahreq_per_cycle,1
hitbuf_anyhit_1200,bench_ahrsp_per_cycle,1
hitbuf_anyhit_1200,bench_cand_per_cycle,4
hitbuf_anyhit_1200,bench_commit_per_cycle,4
hitbuf_anyhit_1200,bench_dupd_latency_cycles,6
hitbuf_anyhit_1200,bench_phase2_cand_per_cycle,2
hitbuf_anyhit_1200,bench_random_cand_per_cycle,2.95
hitbuf_anyhit_1200,bench_random_commit_per_cycle,2.94
hitbuf_anyhit_1200,bench_ret_per_cycle,1
hitbuf_anyhit_1200,cell_area_um2,1271.65
hitbuf_anyhit_1200,core_area_um2,2272.18
hitbuf_anyhit_1200,die_area_um2,2380.24
hitbuf_anyhit_1200,excepted_endpoints,0
hitbuf_anyhit_1200,exceptions,2
hitbuf_anyhit_1200,hold_slack_ns,0.008249
hitbuf_anyhit_1200,period_ns,0.833
hitbuf_anyhit_1200,power_mw,8.63583
hitbuf_anyhit_1200,setup_slack_ns,0.016797
hitbuf_anyhit_1200,synth_cells,5903
hitbuf_anyhit_1200,timed_endpoints,9278
hitbuf_anyhit_1200,wire_length_um,52949.6
hitbuf_bank,bench_ahreq_per_cycle,1
hitbuf_bank,bench_ahrsp_per_cycle,1
hitbuf_bank,bench_cand_per_cycle,4
hitbuf_bank,bench_commit_per_cycle,4
hitbuf_bank,bench_dupd_latency_cycles,6
hitbuf_bank,bench_phase2_cand_per_cycle,2
hitbuf_bank,bench_random_cand_per_cycle,2.95
hitbuf_bank,bench_random_commit_per_cycle,2.94
hitbuf_bank,bench_ret_per_cycle,1
hitbuf_bank,cell_area_um2,3299.99
hitbuf_bank,core_area_um2,8196.79
hitbuf_bank,die_area_um2,8437.13
hitbuf_bank,excepted_endpoints,0
hitbuf_bank,exceptions,2
hitbuf_bank,hold_slack_ns,0.008813
hitbuf_bank,period_ns,0.937
hitbuf_bank,power_mw,40.6736
hitbuf_bank,setup_slack_ns,0.031209
hitbuf_bank,synth_cells,16627
hitbuf_bank,timed_endpoints,20182
hitbuf_bank,wire_length_um,192693
hitbuf_bank_1200,bench_ahreq_per_cycle,1
hitbuf_bank_1200,bench_ahrsp_per_cycle,1
hitbuf_bank_1200,bench_cand_per_cycle,4
hitbuf_bank_1200,bench_commit_per_cycle,4
hitbuf_bank_1200,bench_dupd_latency_cycles,6
hitbuf_bank_1200,bench_phase2_cand_per_cycle,2
hitbuf_bank_1200,bench_random_cand_per_cycle,2.95
hitbuf_bank_1200,bench_random_commit_per_cycle,2.94
hitbuf_bank_1200,bench_ret_per_cycle,1
hitbuf_bank_1200,cell_area_um2,3300.58
hitbuf_bank_1200,core_area_um2,8196.79
hitbuf_bank_1200,die_area_um2,8437.13
hitbuf_bank_1200,excepted_endpoints,0
hitbuf_bank_1200,exceptions,2
hitbuf_bank_1200,hold_slack_ns,0.010817
hitbuf_bank_1200,period_ns,0.833
hitbuf_bank_1200,power_mw,45.7827
hitbuf_bank_1200,setup_slack_ns,0.021474
hitbuf_bank_1200,synth_cells,16627
hitbuf_bank_1200,timed_endpoints,20182
hitbuf_bank_1200,wire_length_um,212594
hitbuf_revb,bench_ahreq_per_cycle,1
hitbuf_revb,bench_ahrsp_per_cycle,1
hitbuf_revb,bench_cand_per_cycle,4
hitbuf_revb,bench_commit_per_cycle,4
hitbuf_revb,bench_dupd_latency_cycles,6
hitbuf_revb,bench_phase2_cand_per_cycle,2
hitbuf_revb,bench_random_cand_per_cycle,2.95
hitbuf_revb,bench_random_commit_per_cycle,2.94
hitbuf_revb,bench_ret_per_cycle,1
hitbuf_revb,cell_area_um2,4221.87
hitbuf_revb,core_area_um2,58800.6
hitbuf_revb,die_area_um2,59336.4
hitbuf_revb,excepted_endpoints,1632
hitbuf_revb,exceptions,6
hitbuf_revb,hold_slack_ns,0.00602
hitbuf_revb,max_delays_ns,0.937
hitbuf_revb,period_ns,0.937
hitbuf_revb,power_mw,179.345
hitbuf_revb,setup_slack_ns,0.062583
hitbuf_revb,synth_cells,16943
hitbuf_revb,timed_endpoints,22442
hitbuf_revb,wire_length_um,374398
