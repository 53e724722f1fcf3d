name,figure,value
rob_slice,bench_accept_per_cycle,1
rob_slice,bench_chain_gap_cycles,2
rob_slice,bench_cycles,7417
rob_slice,bench_head_latency_cycles,8
rob_slice,bench_one_slice_accept_per_cycle,1
rob_slice,bench_one_slice_release_per_cycle,0.9998
rob_slice,bench_release_per_cycle,1
rob_slice,cell_area_um2,2402.2
rob_slice,core_area_um2,7173.36
rob_slice,die_area_um2,7290
rob_slice,excepted_endpoints,0
rob_slice,exceptions,1
rob_slice,hold_slack_ns,0.011708
rob_slice,period_ns,1.176
rob_slice,power_mw,46.7601
rob_slice,setup_slack_ns,0.099763
rob_slice,synth_cells,15144
rob_slice,timed_endpoints,12778
rob_slice,wire_length_um,186780
rob_slice_a1,bench_accept_per_cycle,1
rob_slice_a1,bench_chain_gap_cycles,2
rob_slice_a1,bench_cycles,7417
rob_slice_a1,bench_head_latency_cycles,8
rob_slice_a1,bench_one_slice_accept_per_cycle,1
rob_slice_a1,bench_one_slice_release_per_cycle,0.9998
rob_slice_a1,bench_release_per_cycle,1
rob_slice_a1,cell_area_um2,2402.2
rob_slice_a1,core_area_um2,7173.36
rob_slice_a1,die_area_um2,7290
rob_slice_a1,excepted_endpoints,0
rob_slice_a1,exceptions,1
rob_slice_a1,hold_slack_ns,0.011708
rob_slice_a1,period_ns,1.176
rob_slice_a1,power_mw,46.7622
rob_slice_a1,setup_slack_ns,0.099659
rob_slice_a1,synth_cells,14835
rob_slice_a1,timed_endpoints,12778
rob_slice_a1,wire_length_um,187005
rob_slice_b0,bench_accept_per_cycle,1
rob_slice_b0,bench_chain_gap_cycles,2
rob_slice_b0,bench_cycles,7417
rob_slice_b0,bench_head_latency_cycles,8
rob_slice_b0,bench_one_slice_accept_per_cycle,1
rob_slice_b0,bench_one_slice_release_per_cycle,0.9998
rob_slice_b0,bench_release_per_cycle,1
rob_slice_b0,cell_area_um2,2473.54
rob_slice_b0,core_area_um2,7173.36
rob_slice_b0,die_area_um2,7290
rob_slice_b0,excepted_endpoints,0
rob_slice_b0,exceptions,1
rob_slice_b0,hold_slack_ns,0.012263
rob_slice_b0,period_ns,1.176
rob_slice_b0,power_mw,16.308
rob_slice_b0,setup_slack_ns,0.107094
rob_slice_b0,synth_cells,15246
rob_slice_b0,timed_endpoints,12934
rob_slice_b0,wire_length_um,192527
rob_slice_e192,bench_accept_per_cycle,1
rob_slice_e192,bench_chain_gap_cycles,2
rob_slice_e192,bench_cycles,7417
rob_slice_e192,bench_head_latency_cycles,8
rob_slice_e192,bench_one_slice_accept_per_cycle,1
rob_slice_e192,bench_one_slice_release_per_cycle,0.9998
rob_slice_e192,bench_release_per_cycle,1
rob_slice_e192,cell_area_um2,2091.03
rob_slice_e192,core_area_um2,6304.39
rob_slice_e192,die_area_um2,6414.03
rob_slice_e192,excepted_endpoints,0
rob_slice_e192,exceptions,1
rob_slice_e192,hold_slack_ns,0.011791
rob_slice_e192,period_ns,1.176
rob_slice_e192,power_mw,14.2558
rob_slice_e192,setup_slack_ns,0.115531
rob_slice_e192,synth_cells,12683
rob_slice_e192,timed_endpoints,11114
rob_slice_e192,wire_length_um,149227
rob_slice_eco,bench_accept_per_cycle,1
rob_slice_eco,bench_chain_gap_cycles,2
rob_slice_eco,bench_cycles,7417
rob_slice_eco,bench_head_latency_cycles,8
rob_slice_eco,bench_one_slice_accept_per_cycle,1
rob_slice_eco,bench_one_slice_release_per_cycle,0.9998
rob_slice_eco,bench_release_per_cycle,1
rob_slice_eco,cell_area_um2,2402.2
rob_slice_eco,core_area_um2,7173.36
rob_slice_eco,die_area_um2,7290
rob_slice_eco,eco_changed_share,0
rob_slice_eco,excepted_endpoints,0
rob_slice_eco,exceptions,1
rob_slice_eco,hold_slack_ns,0.011708
rob_slice_eco,period_ns,1.176
rob_slice_eco,power_mw,46.7601
rob_slice_eco,setup_slack_ns,0.099763
rob_slice_eco,synth_cells,15144
rob_slice_eco,timed_endpoints,12778
rob_slice_eco,wire_length_um,186780
rob_slice_g1000,bench_accept_per_cycle,1
rob_slice_g1000,bench_chain_gap_cycles,2
rob_slice_g1000,bench_cycles,7424
rob_slice_g1000,bench_head_latency_cycles,8
rob_slice_g1000,bench_one_slice_accept_per_cycle,1
rob_slice_g1000,bench_one_slice_release_per_cycle,0.9998
rob_slice_g1000,bench_release_per_cycle,1
rob_slice_g1000,cell_area_um2,2429.26
rob_slice_g1000,core_area_um2,7173.36
rob_slice_g1000,die_area_um2,7290
rob_slice_g1000,excepted_endpoints,0
rob_slice_g1000,exceptions,1
rob_slice_g1000,hold_slack_ns,0.011958
rob_slice_g1000,period_ns,1
rob_slice_g1000,power_mw,54.8953
rob_slice_g1000,setup_slack_ns,0.041556
rob_slice_g1000,synth_cells,15023
rob_slice_g1000,timed_endpoints,12778
rob_slice_g1000,wire_length_um,184319
rob_slice_g1000_a1,bench_accept_per_cycle,1
rob_slice_g1000_a1,bench_chain_gap_cycles,2
rob_slice_g1000_a1,bench_cycles,7424
rob_slice_g1000_a1,bench_head_latency_cycles,8
rob_slice_g1000_a1,bench_one_slice_accept_per_cycle,1
rob_slice_g1000_a1,bench_one_slice_release_per_cycle,0.9998
rob_slice_g1000_a1,bench_release_per_cycle,1
rob_slice_g1000_a1,cell_area_um2,2429.26
rob_slice_g1000_a1,core_area_um2,7173.36
rob_slice_g1000_a1,die_area_um2,7290
rob_slice_g1000_a1,excepted_endpoints,0
rob_slice_g1000_a1,exceptions,1
rob_slice_g1000_a1,hold_slack_ns,0.012109
rob_slice_g1000_a1,period_ns,1
rob_slice_g1000_a1,power_mw,54.8982
rob_slice_g1000_a1,setup_slack_ns,0.041435
rob_slice_g1000_a1,synth_cells,14950
rob_slice_g1000_a1,timed_endpoints,12778
rob_slice_g1000_a1,wire_length_um,184585
rob_top,bench_accept_per_cycle,1
rob_top,bench_chain_gap_cycles,2
rob_top,bench_cycles,7417
rob_top,bench_head_latency_cycles,8
rob_top,bench_one_slice_accept_per_cycle,1
rob_top,bench_one_slice_release_per_cycle,0.9998
rob_top,bench_release_per_cycle,1
rob_top,cell_area_um2,4733.31
rob_top,core_area_um2,48238.6
rob_top,die_area_um2,48238.6
rob_top,excepted_endpoints,452
rob_top,exceptions,7
rob_top,hold_slack_ns,0.009026
rob_top,max_delays_ns,1.176
rob_top,period_ns,1.176
rob_top,power_mw,207.139
rob_top,setup_slack_ns,0.139268
rob_top,synth_cells,16702
rob_top,timed_endpoints,34026
rob_top,wire_length_um,395143
rob_top_a1,bench_accept_per_cycle,1
rob_top_a1,bench_chain_gap_cycles,2
rob_top_a1,bench_cycles,7417
rob_top_a1,bench_head_latency_cycles,8
rob_top_a1,bench_one_slice_accept_per_cycle,1
rob_top_a1,bench_one_slice_release_per_cycle,0.9998
rob_top_a1,bench_release_per_cycle,1
rob_top_a1,cell_area_um2,4733.31
rob_top_a1,core_area_um2,48238.6
rob_top_a1,die_area_um2,48238.6
rob_top_a1,excepted_endpoints,452
rob_top_a1,exceptions,7
rob_top_a1,hold_slack_ns,0.009026
rob_top_a1,max_delays_ns,1.176
rob_top_a1,period_ns,1.176
rob_top_a1,power_mw,207.158
rob_top_a1,setup_slack_ns,0.134999
rob_top_a1,synth_cells,16435
rob_top_a1,timed_endpoints,34042
rob_top_a1,wire_length_um,397906
rob_top_b0,bench_accept_per_cycle,1
rob_top_b0,bench_chain_gap_cycles,2
rob_top_b0,bench_cycles,7417
rob_top_b0,bench_head_latency_cycles,8
rob_top_b0,bench_one_slice_accept_per_cycle,1
rob_top_b0,bench_one_slice_release_per_cycle,0.9998
rob_top_b0,bench_release_per_cycle,1
rob_top_b0,cell_area_um2,4959.37
rob_top_b0,core_area_um2,48238.6
rob_top_b0,die_area_um2,48238.6
rob_top_b0,excepted_endpoints,452
rob_top_b0,exceptions,7
rob_top_b0,hold_slack_ns,0.007371
rob_top_b0,max_delays_ns,1.176
rob_top_b0,period_ns,1.176
rob_top_b0,power_mw,79.6426
rob_top_b0,setup_slack_ns,0.129479
rob_top_b0,synth_cells,16302
rob_top_b0,timed_endpoints,34094
rob_top_b0,wire_length_um,397479
rob_top_b0_eco,bench_accept_per_cycle,1
rob_top_b0_eco,bench_chain_gap_cycles,2
rob_top_b0_eco,bench_cycles,7417
rob_top_b0_eco,bench_head_latency_cycles,8
rob_top_b0_eco,bench_one_slice_accept_per_cycle,1
rob_top_b0_eco,bench_one_slice_release_per_cycle,0.9998
rob_top_b0_eco,bench_release_per_cycle,1
rob_top_b0_eco,cell_area_um2,4965.98
rob_top_b0_eco,core_area_um2,48238.6
rob_top_b0_eco,die_area_um2,48238.6
rob_top_b0_eco,eco_changed_share,0.00452013
rob_top_b0_eco,excepted_endpoints,678
rob_top_b0_eco,exceptions,7
rob_top_b0_eco,hold_slack_ns,0.007414
rob_top_b0_eco,max_delays_ns,1.176
rob_top_b0_eco,period_ns,1.176
rob_top_b0_eco,power_mw,79.7609
rob_top_b0_eco,setup_slack_ns,0.033224
rob_top_b0_eco,synth_cells,16302
rob_top_b0_eco,timed_endpoints,51141
rob_top_b0_eco,wire_length_um,408679
rob_top_e192,bench_accept_per_cycle,1
rob_top_e192,bench_chain_gap_cycles,2
rob_top_e192,bench_cycles,7417
rob_top_e192,bench_head_latency_cycles,8
rob_top_e192,bench_one_slice_accept_per_cycle,1
rob_top_e192,bench_one_slice_release_per_cycle,0.9998
rob_top_e192,bench_release_per_cycle,1
rob_top_e192,cell_area_um2,4893.22
rob_top_e192,core_area_um2,43524.4
rob_top_e192,die_area_um2,43524.4
rob_top_e192,excepted_endpoints,452
rob_top_e192,exceptions,7
rob_top_e192,hold_slack_ns,0.00766
rob_top_e192,max_delays_ns,1.176
rob_top_e192,period_ns,1.176
rob_top_e192,power_mw,71.0961
rob_top_e192,setup_slack_ns,0.082774
rob_top_e192,synth_cells,16193
rob_top_e192,timed_endpoints,34078
rob_top_e192,wire_length_um,388746
rob_top_e192_eco,bench_accept_per_cycle,1
rob_top_e192_eco,bench_chain_gap_cycles,2
rob_top_e192_eco,bench_cycles,7417
rob_top_e192_eco,bench_head_latency_cycles,8
rob_top_e192_eco,bench_one_slice_accept_per_cycle,1
rob_top_e192_eco,bench_one_slice_release_per_cycle,0.9998
rob_top_e192_eco,bench_release_per_cycle,1
rob_top_e192_eco,cell_area_um2,4900.56
rob_top_e192_eco,core_area_um2,43524.4
rob_top_e192_eco,die_area_um2,43524.4
rob_top_e192_eco,eco_changed_share,0.00502495
rob_top_e192_eco,excepted_endpoints,678
rob_top_e192_eco,exceptions,7
rob_top_e192_eco,hold_slack_ns,0.00766
rob_top_e192_eco,max_delays_ns,1.176
rob_top_e192_eco,period_ns,1.176
rob_top_e192_eco,power_mw,71.2099
rob_top_e192_eco,setup_slack_ns,0.037626
rob_top_e192_eco,synth_cells,16193
rob_top_e192_eco,timed_endpoints,51117
rob_top_e192_eco,wire_length_um,399907
rob_top_eco,bench_accept_per_cycle,1
rob_top_eco,bench_chain_gap_cycles,2
rob_top_eco,bench_cycles,7417
rob_top_eco,bench_head_latency_cycles,8
rob_top_eco,bench_one_slice_accept_per_cycle,1
rob_top_eco,bench_one_slice_release_per_cycle,0.9998
rob_top_eco,bench_release_per_cycle,1
rob_top_eco,cell_area_um2,4740.41
rob_top_eco,core_area_um2,48238.6
rob_top_eco,die_area_um2,48238.6
rob_top_eco,eco_changed_share,0.00439536
rob_top_eco,excepted_endpoints,678
rob_top_eco,exceptions,7
rob_top_eco,hold_slack_ns,0.009026
rob_top_eco,max_delays_ns,1.176
rob_top_eco,period_ns,1.176
rob_top_eco,power_mw,207.263
rob_top_eco,setup_slack_ns,0.030211
rob_top_eco,synth_cells,16702
rob_top_eco,timed_endpoints,51039
rob_top_eco,wire_length_um,406335
rob_top_eco_a1,bench_accept_per_cycle,1
rob_top_eco_a1,bench_chain_gap_cycles,2
rob_top_eco_a1,bench_cycles,7417
rob_top_eco_a1,bench_head_latency_cycles,8
rob_top_eco_a1,bench_one_slice_accept_per_cycle,1
rob_top_eco_a1,bench_one_slice_release_per_cycle,0.9998
rob_top_eco_a1,bench_release_per_cycle,1
rob_top_eco_a1,cell_area_um2,4740.41
rob_top_eco_a1,core_area_um2,48238.6
rob_top_eco_a1,die_area_um2,48238.6
rob_top_eco_a1,excepted_endpoints,678
rob_top_eco_a1,exceptions,7
rob_top_eco_a1,hold_slack_ns,0.009026
rob_top_eco_a1,max_delays_ns,1.176
rob_top_eco_a1,period_ns,1.176
rob_top_eco_a1,power_mw,207.281
rob_top_eco_a1,setup_slack_ns,0.029979
rob_top_eco_a1,synth_cells,16435
rob_top_eco_a1,timed_endpoints,51063
rob_top_eco_a1,wire_length_um,409098
rob_top_g1000,bench_accept_per_cycle,1
rob_top_g1000,bench_chain_gap_cycles,2
rob_top_g1000,bench_cycles,7424
rob_top_g1000,bench_head_latency_cycles,8
rob_top_g1000,bench_one_slice_accept_per_cycle,1
rob_top_g1000,bench_one_slice_release_per_cycle,0.9998
rob_top_g1000,bench_release_per_cycle,1
rob_top_g1000,cell_area_um2,4813.02
rob_top_g1000,core_area_um2,48238.6
rob_top_g1000,die_area_um2,48238.6
rob_top_g1000,excepted_endpoints,452
rob_top_g1000,exceptions,7
rob_top_g1000,hold_slack_ns,0.013509
rob_top_g1000,max_delays_ns,1
rob_top_g1000,period_ns,1
rob_top_g1000,power_mw,243.319
rob_top_g1000,setup_slack_ns,0.075532
rob_top_g1000,synth_cells,16614
rob_top_g1000,timed_endpoints,34026
rob_top_g1000,wire_length_um,401979
rob_top_g1000_a1,bench_accept_per_cycle,1
rob_top_g1000_a1,bench_chain_gap_cycles,2
rob_top_g1000_a1,bench_cycles,7424
rob_top_g1000_a1,bench_head_latency_cycles,8
rob_top_g1000_a1,bench_one_slice_accept_per_cycle,1
rob_top_g1000_a1,bench_one_slice_release_per_cycle,0.9998
rob_top_g1000_a1,bench_release_per_cycle,1
rob_top_g1000_a1,cell_area_um2,4813.02
rob_top_g1000_a1,core_area_um2,48238.6
rob_top_g1000_a1,die_area_um2,48238.6
rob_top_g1000_a1,excepted_endpoints,452
rob_top_g1000_a1,exceptions,7
rob_top_g1000_a1,hold_slack_ns,0.01351
rob_top_g1000_a1,max_delays_ns,1
rob_top_g1000_a1,period_ns,1
rob_top_g1000_a1,power_mw,243.342
rob_top_g1000_a1,setup_slack_ns,0.075426
rob_top_g1000_a1,synth_cells,16579
rob_top_g1000_a1,timed_endpoints,34042
rob_top_g1000_a1,wire_length_um,405040
