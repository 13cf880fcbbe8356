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
hitbuf,cell_area_um2,4428.5
hitbuf,core_area_um2,58800.6
hitbuf,die_area_um2,59336.4
hitbuf,excepted_endpoints,1632
hitbuf,exceptions,6
hitbuf,hold_slack_ns,0.006935
hitbuf,max_delays_ns,0.937
hitbuf,period_ns,0.937
hitbuf,power_mw,180.153
hitbuf,setup_slack_ns,0.041469
hitbuf,synth_cells,16956
hitbuf,timed_endpoints,22532
hitbuf,wire_length_um,404449
hitbuf_1200,bench_ahreq_per_cycle,1
hitbuf_1200,bench_ahrsp_per_cycle,1
hitbuf_1200,bench_cand_per_cycle,4
hitbuf_1200,bench_commit_per_cycle,4
hitbuf_1200,bench_dupd_latency_cycles,6
hitbuf_1200,bench_phase2_cand_per_cycle,2
hitbuf_1200,bench_random_cand_per_cycle,2.95
hitbuf_1200,bench_random_commit_per_cycle,2.94
hitbuf_1200,bench_ret_per_cycle,1
hitbuf_1200,cell_area_um2,4407.5
hitbuf_1200,core_area_um2,58800.6
hitbuf_1200,die_area_um2,59336.4
hitbuf_1200,excepted_endpoints,1632
hitbuf_1200,exceptions,6
hitbuf_1200,hold_slack_ns,0.009948
hitbuf_1200,max_delays_ns,0.833
hitbuf_1200,period_ns,0.833
hitbuf_1200,power_mw,201.852
hitbuf_1200,setup_slack_ns,0.004844
hitbuf_1200,synth_cells,16956
hitbuf_1200,timed_endpoints,22532
hitbuf_1200,wire_length_um,411734
hitbuf_anyhit,bench_ahreq_per_cycle,1
hitbuf_anyhit,bench_ahrsp_per_cycle,1
hitbuf_anyhit,bench_cand_per_cycle,4
hitbuf_anyhit,bench_commit_per_cycle,4
hitbuf_anyhit,bench_dupd_latency_cycles,6
hitbuf_anyhit,bench_phase2_cand_per_cycle,2
hitbuf_anyhit,bench_random_cand_per_cycle,2.95
hitbuf_anyhit,bench_random_commit_per_cycle,2.94
hitbuf_anyhit,bench_ret_per_cycle,1
hitbuf_anyhit,cell_area_um2,1281.6
hitbuf_anyhit,core_area_um2,2272.18
hitbuf_anyhit,die_area_um2,2380.24
hitbuf_anyhit,excepted_endpoints,0
hitbuf_anyhit,exceptions,2
hitbuf_anyhit,hold_slack_ns,0.007661
hitbuf_anyhit,period_ns,0.937
hitbuf_anyhit,power_mw,7.54721
hitbuf_anyhit,setup_slack_ns,0.050172
hitbuf_anyhit,synth_cells,5875
hitbuf_anyhit,timed_endpoints,9338
hitbuf_anyhit,wire_length_um,53270.1
hitbuf_anyhit_1200,bench_ahreq_per_cycle,1
hitbuf_anyhit_1200,bench_ahrsp_per_cycle,1
hitbuf_anyhit_1200,bench_cand_per_cycle,4
hitbuf_anyhit_1200,bench_commit_per_cycle,4
hitbuf_anyhit_1200,bench_dupd_latency_cycles,6
hitbuf_anyhit_1200,bench_phase2_cand_per_cycle,2
hitbuf_anyhit_1200,bench_random_cand_per_cycle,2.95
hitbuf_anyhit_1200,bench_random_commit_per_cycle,2.94
hitbuf_anyhit_1200,bench_ret_per_cycle,1
hitbuf_anyhit_1200,cell_area_um2,1302.85
hitbuf_anyhit_1200,core_area_um2,2272.18
hitbuf_anyhit_1200,die_area_um2,2380.24
hitbuf_anyhit_1200,excepted_endpoints,0
hitbuf_anyhit_1200,exceptions,2
hitbuf_anyhit_1200,hold_slack_ns,0.009828
hitbuf_anyhit_1200,period_ns,0.833
hitbuf_anyhit_1200,power_mw,8.55644
hitbuf_anyhit_1200,setup_slack_ns,0.016918
hitbuf_anyhit_1200,synth_cells,5875
hitbuf_anyhit_1200,timed_endpoints,9338
hitbuf_anyhit_1200,wire_length_um,53679.9
hitbuf_anyhit_metalfix,bench_ahreq_per_cycle,1
hitbuf_anyhit_metalfix,bench_ahrsp_per_cycle,1
hitbuf_anyhit_metalfix,bench_cand_per_cycle,4
hitbuf_anyhit_metalfix,bench_commit_per_cycle,4
hitbuf_anyhit_metalfix,bench_dupd_latency_cycles,6
hitbuf_anyhit_metalfix,bench_phase2_cand_per_cycle,2
hitbuf_anyhit_metalfix,bench_random_cand_per_cycle,2.95
hitbuf_anyhit_metalfix,bench_random_commit_per_cycle,2.94
hitbuf_anyhit_metalfix,bench_ret_per_cycle,1
hitbuf_anyhit_metalfix,cell_area_um2,1281.6
hitbuf_anyhit_metalfix,core_area_um2,2272.18
hitbuf_anyhit_metalfix,die_area_um2,2380.24
hitbuf_anyhit_metalfix,excepted_endpoints,0
hitbuf_anyhit_metalfix,exceptions,2
hitbuf_anyhit_metalfix,hold_slack_ns,0.007829
hitbuf_anyhit_metalfix,period_ns,0.937
hitbuf_anyhit_metalfix,power_mw,7.54724
hitbuf_anyhit_metalfix,setup_slack_ns,0.05017
hitbuf_anyhit_metalfix,synth_cells,5884
hitbuf_anyhit_metalfix,timed_endpoints,9338
hitbuf_anyhit_metalfix,wire_length_um,53271.8
hitbuf_bank,bench_ahreq_per_cycle,1
hitbuf_bank,bench_ahrsp_per_cycle,1
hitbuf_bank,bench_cand_per_cycle,4
hitbuf_bank,bench_commit_per_cycle,4
hitbuf_bank,bench_dupd_latency_cycles,6
hitbuf_bank,bench_phase2_cand_per_cycle,2
hitbuf_bank,bench_random_cand_per_cycle,2.95
hitbuf_bank,bench_random_commit_per_cycle,2.94
hitbuf_bank,bench_ret_per_cycle,1
hitbuf_bank,cell_area_um2,3316.41
hitbuf_bank,core_area_um2,8196.79
hitbuf_bank,die_area_um2,8437.13
hitbuf_bank,excepted_endpoints,0
hitbuf_bank,exceptions,2
hitbuf_bank,hold_slack_ns,0.01538
hitbuf_bank,period_ns,0.937
hitbuf_bank,power_mw,40.7682
hitbuf_bank,setup_slack_ns,0.02534
hitbuf_bank,synth_cells,16559
hitbuf_bank,timed_endpoints,20216
hitbuf_bank,wire_length_um,187199
hitbuf_bank_1200,bench_ahreq_per_cycle,1
hitbuf_bank_1200,bench_ahrsp_per_cycle,1
hitbuf_bank_1200,bench_cand_per_cycle,4
hitbuf_bank_1200,bench_commit_per_cycle,4
hitbuf_bank_1200,bench_dupd_latency_cycles,6
hitbuf_bank_1200,bench_phase2_cand_per_cycle,2
hitbuf_bank_1200,bench_random_cand_per_cycle,2.95
hitbuf_bank_1200,bench_random_commit_per_cycle,2.94
hitbuf_bank_1200,bench_ret_per_cycle,1
hitbuf_bank_1200,cell_area_um2,3331.41
hitbuf_bank_1200,core_area_um2,8196.79
hitbuf_bank_1200,die_area_um2,8437.13
hitbuf_bank_1200,excepted_endpoints,0
hitbuf_bank_1200,exceptions,2
hitbuf_bank_1200,hold_slack_ns,0.014699
hitbuf_bank_1200,period_ns,0.833
hitbuf_bank_1200,power_mw,45.7001
hitbuf_bank_1200,setup_slack_ns,0.03155
hitbuf_bank_1200,synth_cells,16559
hitbuf_bank_1200,timed_endpoints,20216
hitbuf_bank_1200,wire_length_um,191153
hitbuf_bank_metalfix,bench_ahreq_per_cycle,1
hitbuf_bank_metalfix,bench_ahrsp_per_cycle,1
hitbuf_bank_metalfix,bench_cand_per_cycle,4
hitbuf_bank_metalfix,bench_commit_per_cycle,4
hitbuf_bank_metalfix,bench_dupd_latency_cycles,6
hitbuf_bank_metalfix,bench_phase2_cand_per_cycle,2
hitbuf_bank_metalfix,bench_random_cand_per_cycle,2.95
hitbuf_bank_metalfix,bench_random_commit_per_cycle,2.94
hitbuf_bank_metalfix,bench_ret_per_cycle,1
hitbuf_bank_metalfix,cell_area_um2,3316.41
hitbuf_bank_metalfix,core_area_um2,8196.79
hitbuf_bank_metalfix,die_area_um2,8437.13
hitbuf_bank_metalfix,excepted_endpoints,0
hitbuf_bank_metalfix,exceptions,2
hitbuf_bank_metalfix,hold_slack_ns,0.01538
hitbuf_bank_metalfix,period_ns,0.937
hitbuf_bank_metalfix,power_mw,40.7682
hitbuf_bank_metalfix,setup_slack_ns,0.02534
hitbuf_bank_metalfix,synth_cells,16624
hitbuf_bank_metalfix,timed_endpoints,20216
hitbuf_bank_metalfix,wire_length_um,187199
hitbuf_metalfix,bench_ahreq_per_cycle,1
hitbuf_metalfix,bench_ahrsp_per_cycle,1
hitbuf_metalfix,bench_cand_per_cycle,4
hitbuf_metalfix,bench_commit_per_cycle,4
hitbuf_metalfix,bench_dupd_latency_cycles,6
hitbuf_metalfix,bench_phase2_cand_per_cycle,2
hitbuf_metalfix,bench_random_cand_per_cycle,2.95
hitbuf_metalfix,bench_random_commit_per_cycle,2.94
hitbuf_metalfix,bench_ret_per_cycle,1
hitbuf_metalfix,cell_area_um2,4428.5
hitbuf_metalfix,core_area_um2,58800.6
hitbuf_metalfix,die_area_um2,59336.4
hitbuf_metalfix,excepted_endpoints,1632
hitbuf_metalfix,exceptions,6
hitbuf_metalfix,hold_slack_ns,0.006935
hitbuf_metalfix,max_delays_ns,0.937
hitbuf_metalfix,period_ns,0.937
hitbuf_metalfix,power_mw,180.153
hitbuf_metalfix,setup_slack_ns,0.041469
hitbuf_metalfix,synth_cells,17037
hitbuf_metalfix,timed_endpoints,22532
hitbuf_metalfix,wire_length_um,404471
hitbuf_revb,bench_ahreq_per_cycle,1
hitbuf_revb,bench_ahrsp_per_cycle,1
hitbuf_revb,bench_cand_per_cycle,4
hitbuf_revb,bench_commit_per_cycle,4
hitbuf_revb,bench_dupd_latency_cycles,6
hitbuf_revb,bench_phase2_cand_per_cycle,2
hitbuf_revb,bench_random_cand_per_cycle,2.95
hitbuf_revb,bench_random_commit_per_cycle,2.94
hitbuf_revb,bench_ret_per_cycle,1
hitbuf_revb,cell_area_um2,4374.57
hitbuf_revb,core_area_um2,58800.6
hitbuf_revb,die_area_um2,59336.4
hitbuf_revb,excepted_endpoints,1632
hitbuf_revb,exceptions,6
hitbuf_revb,hold_slack_ns,0.008639
hitbuf_revb,max_delays_ns,0.937
hitbuf_revb,period_ns,0.937
hitbuf_revb,power_mw,179.955
hitbuf_revb,setup_slack_ns,0.041469
hitbuf_revb,synth_cells,16956
hitbuf_revb,timed_endpoints,22532
hitbuf_revb,wire_length_um,384284
hitbuf_revb_metalfix,bench_ahreq_per_cycle,1
hitbuf_revb_metalfix,bench_ahrsp_per_cycle,1
hitbuf_revb_metalfix,bench_cand_per_cycle,4
hitbuf_revb_metalfix,bench_commit_per_cycle,4
hitbuf_revb_metalfix,bench_dupd_latency_cycles,6
hitbuf_revb_metalfix,bench_phase2_cand_per_cycle,2
hitbuf_revb_metalfix,bench_random_cand_per_cycle,2.95
hitbuf_revb_metalfix,bench_random_commit_per_cycle,2.94
hitbuf_revb_metalfix,bench_ret_per_cycle,1
hitbuf_revb_metalfix,cell_area_um2,4374.57
hitbuf_revb_metalfix,core_area_um2,58800.6
hitbuf_revb_metalfix,die_area_um2,59336.4
hitbuf_revb_metalfix,excepted_endpoints,1632
hitbuf_revb_metalfix,exceptions,6
hitbuf_revb_metalfix,hold_slack_ns,0.008639
hitbuf_revb_metalfix,max_delays_ns,0.937
hitbuf_revb_metalfix,period_ns,0.937
hitbuf_revb_metalfix,power_mw,179.955
hitbuf_revb_metalfix,setup_slack_ns,0.041469
hitbuf_revb_metalfix,synth_cells,17037
hitbuf_revb_metalfix,timed_endpoints,22532
hitbuf_revb_metalfix,wire_length_um,384306
