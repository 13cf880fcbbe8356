name,figure,value
hitbuf,bench_ahreq_per_cycle,1
hitbuf,bench_ahrsp_per_cycle,1
hitbuf,bench_cand_per_cycle,4
hitbuf,bench_commit_per_cycle,4
hitbuf,bench_dupd_latency_cycles,6
hitbuf,bench_phase2_cand_per_cycle,2
hitbuf,bench_random_cand_per_cycle,2.94
hitbuf,bench_random_commit_per_cycle,2.93
hitbuf,bench_ret_per_cycle,1
hitbuf,cell_area_um2,4531.57
hitbuf,core_area_um2,58800.6
hitbuf,die_area_um2,59336.4
hitbuf,excepted_endpoints,1632
hitbuf,exceptions,6
hitbuf,hold_slack_ns,0.009403
hitbuf,max_delays_ns,0.937
hitbuf,period_ns,0.937
hitbuf,power_mw,152.192
hitbuf,setup_slack_ns,0.094691
hitbuf,synth_cells,16934
hitbuf,timed_endpoints,22532
hitbuf,wire_length_um,412135
hitbuf_1200,bench_ahreq_per_cycle,1
hitbuf_1200,bench_ahrsp_per_cycle,1
hitbuf_1200,bench_cand_per_cycle,4
hitbuf_1200,bench_commit_per_cycle,4
hitbuf_1200,bench_dupd_latency_cycles,6
hitbuf_1200,bench_phase2_cand_per_cycle,2
hitbuf_1200,bench_random_cand_per_cycle,2.94
hitbuf_1200,bench_random_commit_per_cycle,2.93
hitbuf_1200,bench_ret_per_cycle,1
hitbuf_1200,cell_area_um2,4398.16
hitbuf_1200,core_area_um2,58800.6
hitbuf_1200,die_area_um2,59336.4
hitbuf_1200,excepted_endpoints,1632
hitbuf_1200,exceptions,6
hitbuf_1200,hold_slack_ns,0.009958
hitbuf_1200,max_delays_ns,0.833
hitbuf_1200,period_ns,0.833
hitbuf_1200,power_mw,157.925
hitbuf_1200,setup_slack_ns,0.02073
hitbuf_1200,synth_cells,16890
hitbuf_1200,timed_endpoints,22532
hitbuf_1200,wire_length_um,380957
hitbuf_anyhit,bench_ahreq_per_cycle,1
hitbuf_anyhit,bench_ahrsp_per_cycle,1
hitbuf_anyhit,bench_cand_per_cycle,4
hitbuf_anyhit,bench_commit_per_cycle,4
hitbuf_anyhit,bench_dupd_latency_cycles,6
hitbuf_anyhit,bench_phase2_cand_per_cycle,2
hitbuf_anyhit,bench_random_cand_per_cycle,2.94
hitbuf_anyhit,bench_random_commit_per_cycle,2.93
hitbuf_anyhit,bench_ret_per_cycle,1
hitbuf_anyhit,cell_area_um2,1287.21
hitbuf_anyhit,core_area_um2,2272.18
hitbuf_anyhit,die_area_um2,2380.24
hitbuf_anyhit,excepted_endpoints,0
hitbuf_anyhit,exceptions,2
hitbuf_anyhit,hold_slack_ns,0.010337
hitbuf_anyhit,period_ns,0.937
hitbuf_anyhit,power_mw,7.31087
hitbuf_anyhit,setup_slack_ns,0.046478
hitbuf_anyhit,synth_cells,5890
hitbuf_anyhit,timed_endpoints,9342
hitbuf_anyhit,wire_length_um,51880.3
hitbuf_anyhit,workload_power_mw,3.31087
hitbuf_anyhit_1200,bench_ahreq_per_cycle,1
hitbuf_anyhit_1200,bench_ahrsp_per_cycle,1
hitbuf_anyhit_1200,bench_cand_per_cycle,4
hitbuf_anyhit_1200,bench_commit_per_cycle,4
hitbuf_anyhit_1200,bench_dupd_latency_cycles,6
hitbuf_anyhit_1200,bench_phase2_cand_per_cycle,2
hitbuf_anyhit_1200,bench_random_cand_per_cycle,2.94
hitbuf_anyhit_1200,bench_random_commit_per_cycle,2.93
hitbuf_anyhit_1200,bench_ret_per_cycle,1
hitbuf_anyhit_1200,cell_area_um2,1301.53
hitbuf_anyhit_1200,core_area_um2,2272.18
hitbuf_anyhit_1200,die_area_um2,2380.24
hitbuf_anyhit_1200,excepted_endpoints,0
hitbuf_anyhit_1200,exceptions,2
hitbuf_anyhit_1200,hold_slack_ns,0.007266
hitbuf_anyhit_1200,period_ns,0.833
hitbuf_anyhit_1200,power_mw,7.61715
hitbuf_anyhit_1200,setup_slack_ns,0.016626
hitbuf_anyhit_1200,synth_cells,5890
hitbuf_anyhit_1200,timed_endpoints,9342
hitbuf_anyhit_1200,wire_length_um,52548
hitbuf_anyhit_1200,workload_power_mw,3.61715
hitbuf_anyhit_metalfix,bench_ahreq_per_cycle,1
hitbuf_anyhit_metalfix,bench_ahrsp_per_cycle,1
hitbuf_anyhit_metalfix,bench_cand_per_cycle,4
hitbuf_anyhit_metalfix,bench_commit_per_cycle,4
hitbuf_anyhit_metalfix,bench_dupd_latency_cycles,6
hitbuf_anyhit_metalfix,bench_phase2_cand_per_cycle,2
hitbuf_anyhit_metalfix,bench_random_cand_per_cycle,2.94
hitbuf_anyhit_metalfix,bench_random_commit_per_cycle,2.93
hitbuf_anyhit_metalfix,bench_ret_per_cycle,1
hitbuf_anyhit_metalfix,cell_area_um2,1287.21
hitbuf_anyhit_metalfix,core_area_um2,2272.18
hitbuf_anyhit_metalfix,die_area_um2,2380.24
hitbuf_anyhit_metalfix,excepted_endpoints,0
hitbuf_anyhit_metalfix,exceptions,2
hitbuf_anyhit_metalfix,hold_slack_ns,0.010338
hitbuf_anyhit_metalfix,period_ns,0.937
hitbuf_anyhit_metalfix,power_mw,7.31117
hitbuf_anyhit_metalfix,setup_slack_ns,0.046318
hitbuf_anyhit_metalfix,synth_cells,5891
hitbuf_anyhit_metalfix,timed_endpoints,9342
hitbuf_anyhit_metalfix,wire_length_um,51884.4
hitbuf_anyhit_metalfix,workload_power_mw,3.31117
hitbuf_anyhit_r32,bench_ahreq_per_cycle,1
hitbuf_anyhit_r32,bench_ahrsp_per_cycle,1
hitbuf_anyhit_r32,bench_cand_per_cycle,4
hitbuf_anyhit_r32,bench_commit_per_cycle,4
hitbuf_anyhit_r32,bench_dupd_latency_cycles,6
hitbuf_anyhit_r32,bench_phase2_cand_per_cycle,2
hitbuf_anyhit_r32,bench_random_cand_per_cycle,2.92
hitbuf_anyhit_r32,bench_random_commit_per_cycle,2.91
hitbuf_anyhit_r32,bench_ret_per_cycle,1
hitbuf_anyhit_r32,cell_area_um2,1287.21
hitbuf_anyhit_r32,core_area_um2,2272.18
hitbuf_anyhit_r32,die_area_um2,2380.24
hitbuf_anyhit_r32,excepted_endpoints,0
hitbuf_anyhit_r32,exceptions,2
hitbuf_anyhit_r32,hold_slack_ns,0.010337
hitbuf_anyhit_r32,period_ns,0.937
hitbuf_anyhit_r32,power_mw,7.31087
hitbuf_anyhit_r32,setup_slack_ns,0.046478
hitbuf_anyhit_r32,synth_cells,5890
hitbuf_anyhit_r32,timed_endpoints,9342
hitbuf_anyhit_r32,wire_length_um,51880.3
hitbuf_anyhit_r32,workload_power_mw,3.31087
hitbuf_bank,bench_ahreq_per_cycle,1
hitbuf_bank,bench_ahrsp_per_cycle,1
hitbuf_bank,bench_cand_per_cycle,4
hitbuf_bank,bench_commit_per_cycle,4
hitbuf_bank,bench_dupd_latency_cycles,6
hitbuf_bank,bench_phase2_cand_per_cycle,2
hitbuf_bank,bench_random_cand_per_cycle,2.94
hitbuf_bank,bench_random_commit_per_cycle,2.93
hitbuf_bank,bench_ret_per_cycle,1
hitbuf_bank,cell_area_um2,3294.09
hitbuf_bank,core_area_um2,8196.79
hitbuf_bank,die_area_um2,8437.13
hitbuf_bank,excepted_endpoints,0
hitbuf_bank,exceptions,2
hitbuf_bank,hold_slack_ns,0.010774
hitbuf_bank,period_ns,0.937
hitbuf_bank,power_mw,33.8047
hitbuf_bank,setup_slack_ns,0.026481
hitbuf_bank,synth_cells,16650
hitbuf_bank,timed_endpoints,20240
hitbuf_bank,wire_length_um,192875
hitbuf_bank,workload_power_mw,9.80469
hitbuf_bank_1200,bench_ahreq_per_cycle,1
hitbuf_bank_1200,bench_ahrsp_per_cycle,1
hitbuf_bank_1200,bench_cand_per_cycle,4
hitbuf_bank_1200,bench_commit_per_cycle,4
hitbuf_bank_1200,bench_dupd_latency_cycles,6
hitbuf_bank_1200,bench_phase2_cand_per_cycle,2
hitbuf_bank_1200,bench_random_cand_per_cycle,2.94
hitbuf_bank_1200,bench_random_commit_per_cycle,2.93
hitbuf_bank_1200,bench_ret_per_cycle,1
hitbuf_bank_1200,cell_area_um2,3346.9
hitbuf_bank_1200,core_area_um2,8196.79
hitbuf_bank_1200,die_area_um2,8437.13
hitbuf_bank_1200,excepted_endpoints,0
hitbuf_bank_1200,exceptions,2
hitbuf_bank_1200,hold_slack_ns,0.009599
hitbuf_bank_1200,period_ns,0.833
hitbuf_bank_1200,power_mw,34.9309
hitbuf_bank_1200,setup_slack_ns,0.042961
hitbuf_bank_1200,synth_cells,16650
hitbuf_bank_1200,timed_endpoints,20240
hitbuf_bank_1200,wire_length_um,196964
hitbuf_bank_1200,workload_power_mw,10.9309
hitbuf_bank_metalfix,bench_ahreq_per_cycle,1
hitbuf_bank_metalfix,bench_ahrsp_per_cycle,1
hitbuf_bank_metalfix,bench_cand_per_cycle,4
hitbuf_bank_metalfix,bench_commit_per_cycle,4
hitbuf_bank_metalfix,bench_dupd_latency_cycles,6
hitbuf_bank_metalfix,bench_phase2_cand_per_cycle,2
hitbuf_bank_metalfix,bench_random_cand_per_cycle,2.94
hitbuf_bank_metalfix,bench_random_commit_per_cycle,2.93
hitbuf_bank_metalfix,bench_ret_per_cycle,1
hitbuf_bank_metalfix,cell_area_um2,3294.09
hitbuf_bank_metalfix,core_area_um2,8196.79
hitbuf_bank_metalfix,die_area_um2,8437.13
hitbuf_bank_metalfix,excepted_endpoints,0
hitbuf_bank_metalfix,exceptions,2
hitbuf_bank_metalfix,hold_slack_ns,0.010774
hitbuf_bank_metalfix,period_ns,0.937
hitbuf_bank_metalfix,power_mw,33.8047
hitbuf_bank_metalfix,setup_slack_ns,0.026481
hitbuf_bank_metalfix,synth_cells,16574
hitbuf_bank_metalfix,timed_endpoints,20240
hitbuf_bank_metalfix,wire_length_um,192874
hitbuf_bank_metalfix,workload_power_mw,9.80468
hitbuf_bank_r32,bench_ahreq_per_cycle,1
hitbuf_bank_r32,bench_ahrsp_per_cycle,1
hitbuf_bank_r32,bench_cand_per_cycle,4
hitbuf_bank_r32,bench_commit_per_cycle,4
hitbuf_bank_r32,bench_dupd_latency_cycles,6
hitbuf_bank_r32,bench_phase2_cand_per_cycle,2
hitbuf_bank_r32,bench_random_cand_per_cycle,2.92
hitbuf_bank_r32,bench_random_commit_per_cycle,2.91
hitbuf_bank_r32,bench_ret_per_cycle,1
hitbuf_bank_r32,cell_area_um2,2170.2
hitbuf_bank_r32,core_area_um2,5906.64
hitbuf_bank_r32,die_area_um2,6114.72
hitbuf_bank_r32,excepted_endpoints,0
hitbuf_bank_r32,exceptions,2
hitbuf_bank_r32,hold_slack_ns,0.014804
hitbuf_bank_r32,period_ns,0.937
hitbuf_bank_r32,power_mw,32.4591
hitbuf_bank_r32,setup_slack_ns,0.044892
hitbuf_bank_r32,synth_cells,10599
hitbuf_bank_r32,timed_endpoints,14250
hitbuf_bank_r32,wire_length_um,118176
hitbuf_bank_r32,workload_power_mw,8.45913
hitbuf_metalfix,bench_ahreq_per_cycle,1
hitbuf_metalfix,bench_ahrsp_per_cycle,1
hitbuf_metalfix,bench_cand_per_cycle,4
hitbuf_metalfix,bench_commit_per_cycle,4
hitbuf_metalfix,bench_dupd_latency_cycles,6
hitbuf_metalfix,bench_phase2_cand_per_cycle,2
hitbuf_metalfix,bench_random_cand_per_cycle,2.94
hitbuf_metalfix,bench_random_commit_per_cycle,2.93
hitbuf_metalfix,bench_ret_per_cycle,1
hitbuf_metalfix,cell_area_um2,4531.57
hitbuf_metalfix,core_area_um2,58800.6
hitbuf_metalfix,die_area_um2,59336.4
hitbuf_metalfix,excepted_endpoints,1632
hitbuf_metalfix,exceptions,6
hitbuf_metalfix,hold_slack_ns,0.009403
hitbuf_metalfix,max_delays_ns,0.937
hitbuf_metalfix,period_ns,0.937
hitbuf_metalfix,power_mw,152.193
hitbuf_metalfix,setup_slack_ns,0.094691
hitbuf_metalfix,synth_cells,17040
hitbuf_metalfix,timed_endpoints,22532
hitbuf_metalfix,wire_length_um,412157
hitbuf_r32,bench_ahreq_per_cycle,1
hitbuf_r32,bench_ahrsp_per_cycle,1
hitbuf_r32,bench_cand_per_cycle,4
hitbuf_r32,bench_commit_per_cycle,4
hitbuf_r32,bench_dupd_latency_cycles,6
hitbuf_r32,bench_phase2_cand_per_cycle,2
hitbuf_r32,bench_random_cand_per_cycle,2.92
hitbuf_r32,bench_random_commit_per_cycle,2.91
hitbuf_r32,bench_ret_per_cycle,1
hitbuf_r32,cell_area_um2,4017.17
hitbuf_r32,core_area_um2,46746.8
hitbuf_r32,die_area_um2,47224.8
hitbuf_r32,excepted_endpoints,1632
hitbuf_r32,exceptions,6
hitbuf_r32,hold_slack_ns,0.009986
hitbuf_r32,max_delays_ns,0.937
hitbuf_r32,period_ns,0.937
hitbuf_r32,power_mw,145.838
hitbuf_r32,setup_slack_ns,0.046325
hitbuf_r32,synth_cells,15635
hitbuf_r32,timed_endpoints,21878
hitbuf_r32,wire_length_um,354132
hitbuf_revb,bench_ahreq_per_cycle,1
hitbuf_revb,bench_ahrsp_per_cycle,1
hitbuf_revb,bench_cand_per_cycle,4
hitbuf_revb,bench_commit_per_cycle,4
hitbuf_revb,bench_dupd_latency_cycles,6
hitbuf_revb,bench_phase2_cand_per_cycle,2
hitbuf_revb,bench_random_cand_per_cycle,2.94
hitbuf_revb,bench_random_commit_per_cycle,2.93
hitbuf_revb,bench_ret_per_cycle,1
hitbuf_revb,cell_area_um2,4461.92
hitbuf_revb,core_area_um2,58800.6
hitbuf_revb,die_area_um2,59336.4
hitbuf_revb,excepted_endpoints,1632
hitbuf_revb,exceptions,6
hitbuf_revb,hold_slack_ns,0.00942
hitbuf_revb,max_delays_ns,0.937
hitbuf_revb,period_ns,0.937
hitbuf_revb,power_mw,151.96
hitbuf_revb,setup_slack_ns,0.084439
hitbuf_revb,synth_cells,16934
hitbuf_revb,timed_endpoints,22532
hitbuf_revb,wire_length_um,392932
hitbuf_revb_metalfix,bench_ahreq_per_cycle,1
hitbuf_revb_metalfix,bench_ahrsp_per_cycle,1
hitbuf_revb_metalfix,bench_cand_per_cycle,4
hitbuf_revb_metalfix,bench_commit_per_cycle,4
hitbuf_revb_metalfix,bench_dupd_latency_cycles,6
hitbuf_revb_metalfix,bench_phase2_cand_per_cycle,2
hitbuf_revb_metalfix,bench_random_cand_per_cycle,2.94
hitbuf_revb_metalfix,bench_random_commit_per_cycle,2.93
hitbuf_revb_metalfix,bench_ret_per_cycle,1
hitbuf_revb_metalfix,cell_area_um2,4461.92
hitbuf_revb_metalfix,core_area_um2,58800.6
hitbuf_revb_metalfix,die_area_um2,59336.4
hitbuf_revb_metalfix,excepted_endpoints,1632
hitbuf_revb_metalfix,exceptions,6
hitbuf_revb_metalfix,hold_slack_ns,0.00942
hitbuf_revb_metalfix,max_delays_ns,0.937
hitbuf_revb_metalfix,period_ns,0.937
hitbuf_revb_metalfix,power_mw,151.96
hitbuf_revb_metalfix,setup_slack_ns,0.084439
hitbuf_revb_metalfix,synth_cells,17040
hitbuf_revb_metalfix,timed_endpoints,22532
hitbuf_revb_metalfix,wire_length_um,392954
