name,figure,value
rob_slice,bench_accept_per_cycle,1
rob_slice,bench_chain_gap_cycles,2
rob_slice,bench_cycles,7417
rob_slice,bench_head_latency_cycles,8
rob_slice,bench_one_slice_accept_per_cycle,1
rob_slice,bench_one_slice_release_per_cycle,1
rob_slice,bench_release_per_cycle,1
rob_slice,cell_area_um2,3054.82
rob_slice,core_area_um2,7173.36
rob_slice,die_area_um2,7290
rob_slice,excepted_endpoints,0
rob_slice,exceptions,1
rob_slice,hold_slack_ns,0.007543
rob_slice,period_ns,1.176
rob_slice,power_mw,47.5374
rob_slice,setup_slack_ns,0.073393
rob_slice,synth_cells,18490
rob_slice,timed_endpoints,15652
rob_slice,wire_length_um,216307
rob_slice_a1,bench_accept_per_cycle,1
rob_slice_a1,bench_chain_gap_cycles,2
rob_slice_a1,bench_cycles,7417
rob_slice_a1,bench_head_latency_cycles,8
rob_slice_a1,bench_one_slice_accept_per_cycle,1
rob_slice_a1,bench_one_slice_release_per_cycle,1
rob_slice_a1,bench_release_per_cycle,1
rob_slice_a1,cell_area_um2,3038.47
rob_slice_a1,core_area_um2,7173.36
rob_slice_a1,die_area_um2,7290
rob_slice_a1,excepted_endpoints,0
rob_slice_a1,exceptions,1
rob_slice_a1,hold_slack_ns,0.006468
rob_slice_a1,period_ns,1.176
rob_slice_a1,power_mw,47.6087
rob_slice_a1,setup_slack_ns,0.063841
rob_slice_a1,synth_cells,18662
rob_slice_a1,timed_endpoints,15652
rob_slice_a1,wire_length_um,225062
rob_slice_b0,bench_accept_per_cycle,1
rob_slice_b0,bench_chain_gap_cycles,2
rob_slice_b0,bench_cycles,7417
rob_slice_b0,bench_head_latency_cycles,8
rob_slice_b0,bench_one_slice_accept_per_cycle,1
rob_slice_b0,bench_one_slice_release_per_cycle,1
rob_slice_b0,bench_release_per_cycle,1
rob_slice_b0,cell_area_um2,3124.84
rob_slice_b0,core_area_um2,7173.36
rob_slice_b0,die_area_um2,7290
rob_slice_b0,excepted_endpoints,0
rob_slice_b0,exceptions,1
rob_slice_b0,hold_slack_ns,0.009795
rob_slice_b0,period_ns,1.176
rob_slice_b0,power_mw,16.8684
rob_slice_b0,setup_slack_ns,0.078516
rob_slice_b0,synth_cells,18644
rob_slice_b0,timed_endpoints,15808
rob_slice_b0,wire_length_um,222731
rob_slice_e192,bench_accept_per_cycle,1
rob_slice_e192,bench_chain_gap_cycles,2
rob_slice_e192,bench_cycles,7417
rob_slice_e192,bench_head_latency_cycles,8
rob_slice_e192,bench_one_slice_accept_per_cycle,1
rob_slice_e192,bench_one_slice_release_per_cycle,1
rob_slice_e192,bench_release_per_cycle,1
rob_slice_e192,cell_area_um2,2606.54
rob_slice_e192,core_area_um2,6304.39
rob_slice_e192,die_area_um2,6414.03
rob_slice_e192,excepted_endpoints,0
rob_slice_e192,exceptions,1
rob_slice_e192,hold_slack_ns,0.010705
rob_slice_e192,period_ns,1.176
rob_slice_e192,power_mw,14.6646
rob_slice_e192,setup_slack_ns,0.049478
rob_slice_e192,synth_cells,15834
rob_slice_e192,timed_endpoints,13476
rob_slice_e192,wire_length_um,194039
rob_slice_eco,bench_accept_per_cycle,1
rob_slice_eco,bench_chain_gap_cycles,2
rob_slice_eco,bench_cycles,7417
rob_slice_eco,bench_head_latency_cycles,8
rob_slice_eco,bench_one_slice_accept_per_cycle,1
rob_slice_eco,bench_one_slice_release_per_cycle,1
rob_slice_eco,bench_release_per_cycle,1
rob_slice_eco,cell_area_um2,3054.82
rob_slice_eco,core_area_um2,7173.36
rob_slice_eco,die_area_um2,7290
rob_slice_eco,eco_changed_share,0
rob_slice_eco,excepted_endpoints,0
rob_slice_eco,exceptions,1
rob_slice_eco,hold_slack_ns,0.007543
rob_slice_eco,period_ns,1.176
rob_slice_eco,power_mw,47.5374
rob_slice_eco,setup_slack_ns,0.073393
rob_slice_eco,synth_cells,18490
rob_slice_eco,timed_endpoints,15652
rob_slice_eco,wire_length_um,216307
rob_slice_g1000,bench_accept_per_cycle,1
rob_slice_g1000,bench_chain_gap_cycles,2
rob_slice_g1000,bench_cycles,7424
rob_slice_g1000,bench_head_latency_cycles,8
rob_slice_g1000,bench_one_slice_accept_per_cycle,1
rob_slice_g1000,bench_one_slice_release_per_cycle,1
rob_slice_g1000,bench_release_per_cycle,1
rob_slice_g1000,cell_area_um2,3033.08
rob_slice_g1000,core_area_um2,7173.36
rob_slice_g1000,die_area_um2,7290
rob_slice_g1000,excepted_endpoints,0
rob_slice_g1000,exceptions,1
rob_slice_g1000,hold_slack_ns,0.010052
rob_slice_g1000,period_ns,1
rob_slice_g1000,power_mw,55.8739
rob_slice_g1000,setup_slack_ns,0.090334
rob_slice_g1000,synth_cells,18511
rob_slice_g1000,timed_endpoints,15652
rob_slice_g1000,wire_length_um,216376
rob_slice_g1000_a1,bench_accept_per_cycle,1
rob_slice_g1000_a1,bench_chain_gap_cycles,2
rob_slice_g1000_a1,bench_cycles,7424
rob_slice_g1000_a1,bench_head_latency_cycles,8
rob_slice_g1000_a1,bench_one_slice_accept_per_cycle,1
rob_slice_g1000_a1,bench_one_slice_release_per_cycle,1
rob_slice_g1000_a1,bench_release_per_cycle,1
rob_slice_g1000_a1,cell_area_um2,3058.36
rob_slice_g1000_a1,core_area_um2,7173.36
rob_slice_g1000_a1,die_area_um2,7290
rob_slice_g1000_a1,excepted_endpoints,0
rob_slice_g1000_a1,exceptions,1
rob_slice_g1000_a1,hold_slack_ns,0.009233
rob_slice_g1000_a1,period_ns,1
rob_slice_g1000_a1,power_mw,55.8331
rob_slice_g1000_a1,setup_slack_ns,0.101192
rob_slice_g1000_a1,synth_cells,18519
rob_slice_g1000_a1,timed_endpoints,15652
rob_slice_g1000_a1,wire_length_um,215711
rob_top,bench_accept_per_cycle,1
rob_top,bench_chain_gap_cycles,2
rob_top,bench_cycles,7417
rob_top,bench_head_latency_cycles,8
rob_top,bench_one_slice_accept_per_cycle,1
rob_top,bench_one_slice_release_per_cycle,1
rob_top,bench_release_per_cycle,1
rob_top,cell_area_um2,5849.06
rob_top,core_area_um2,48238.6
rob_top,die_area_um2,48238.6
rob_top,excepted_endpoints,452
rob_top,exceptions,7
rob_top,hold_slack_ns,0.008474
rob_top,max_delays_ns,1.176
rob_top,period_ns,1.176
rob_top,power_mw,211.515
rob_top,setup_slack_ns,0.113719
rob_top,synth_cells,20743
rob_top,timed_endpoints,37658
rob_top,wire_length_um,447255
rob_top_a1,bench_accept_per_cycle,1
rob_top_a1,bench_chain_gap_cycles,2
rob_top_a1,bench_cycles,7417
rob_top_a1,bench_head_latency_cycles,8
rob_top_a1,bench_one_slice_accept_per_cycle,1
rob_top_a1,bench_one_slice_release_per_cycle,1
rob_top_a1,bench_release_per_cycle,1
rob_top_a1,cell_area_um2,5507.16
rob_top_a1,core_area_um2,48238.6
rob_top_a1,die_area_um2,48238.6
rob_top_a1,excepted_endpoints,452
rob_top_a1,exceptions,7
rob_top_a1,hold_slack_ns,0.007691
rob_top_a1,max_delays_ns,1.176
rob_top_a1,period_ns,1.176
rob_top_a1,power_mw,211.02
rob_top_a1,setup_slack_ns,0.089883
rob_top_a1,synth_cells,20777
rob_top_a1,timed_endpoints,37706
rob_top_a1,wire_length_um,439855
rob_top_b0,bench_accept_per_cycle,1
rob_top_b0,bench_chain_gap_cycles,2
rob_top_b0,bench_cycles,7417
rob_top_b0,bench_head_latency_cycles,8
rob_top_b0,bench_one_slice_accept_per_cycle,1
rob_top_b0,bench_one_slice_release_per_cycle,1
rob_top_b0,bench_release_per_cycle,1
rob_top_b0,cell_area_um2,5634.06
rob_top_b0,core_area_um2,48238.6
rob_top_b0,die_area_um2,48238.6
rob_top_b0,excepted_endpoints,452
rob_top_b0,exceptions,7
rob_top_b0,hold_slack_ns,0.009553
rob_top_b0,max_delays_ns,1.176
rob_top_b0,period_ns,1.176
rob_top_b0,power_mw,82.3919
rob_top_b0,setup_slack_ns,0.089533
rob_top_b0,synth_cells,20499
rob_top_b0,timed_endpoints,37758
rob_top_b0,wire_length_um,436778
rob_top_b0_eco,bench_accept_per_cycle,1
rob_top_b0_eco,bench_chain_gap_cycles,2
rob_top_b0_eco,bench_cycles,7417
rob_top_b0_eco,bench_head_latency_cycles,8
rob_top_b0_eco,bench_one_slice_accept_per_cycle,1
rob_top_b0_eco,bench_one_slice_release_per_cycle,1
rob_top_b0_eco,bench_release_per_cycle,1
rob_top_b0_eco,cell_area_um2,5641.02
rob_top_b0_eco,core_area_um2,48238.6
rob_top_b0_eco,die_area_um2,48238.6
rob_top_b0_eco,eco_changed_share,0.00467878
rob_top_b0_eco,excepted_endpoints,678
rob_top_b0_eco,exceptions,7
rob_top_b0_eco,hold_slack_ns,0.009474
rob_top_b0_eco,max_delays_ns,1.176
rob_top_b0_eco,period_ns,1.176
rob_top_b0_eco,power_mw,82.4978
rob_top_b0_eco,setup_slack_ns,0.018069
rob_top_b0_eco,synth_cells,20499
rob_top_b0_eco,timed_endpoints,56637
rob_top_b0_eco,wire_length_um,447891
rob_top_e192,bench_accept_per_cycle,1
rob_top_e192,bench_chain_gap_cycles,2
rob_top_e192,bench_cycles,7417
rob_top_e192,bench_head_latency_cycles,8
rob_top_e192,bench_one_slice_accept_per_cycle,1
rob_top_e192,bench_one_slice_release_per_cycle,1
rob_top_e192,bench_release_per_cycle,1
rob_top_e192,cell_area_um2,5429.31
rob_top_e192,core_area_um2,43524.4
rob_top_e192,die_area_um2,43524.4
rob_top_e192,excepted_endpoints,452
rob_top_e192,exceptions,7
rob_top_e192,hold_slack_ns,0.006924
rob_top_e192,max_delays_ns,1.176
rob_top_e192,period_ns,1.176
rob_top_e192,power_mw,73.1014
rob_top_e192,setup_slack_ns,0.086087
rob_top_e192,synth_cells,20505
rob_top_e192,timed_endpoints,37742
rob_top_e192,wire_length_um,414557
rob_top_e192_eco,bench_accept_per_cycle,1
rob_top_e192_eco,bench_chain_gap_cycles,2
rob_top_e192_eco,bench_cycles,7417
rob_top_e192_eco,bench_head_latency_cycles,8
rob_top_e192_eco,bench_one_slice_accept_per_cycle,1
rob_top_e192_eco,bench_one_slice_release_per_cycle,1
rob_top_e192_eco,bench_release_per_cycle,1
rob_top_e192_eco,cell_area_um2,5437.09
rob_top_e192_eco,core_area_um2,43524.4
rob_top_e192_eco,die_area_um2,43524.4
rob_top_e192_eco,eco_changed_share,0.00475613
rob_top_e192_eco,excepted_endpoints,678
rob_top_e192_eco,exceptions,7
rob_top_e192_eco,hold_slack_ns,0.006902
rob_top_e192_eco,max_delays_ns,1.176
rob_top_e192_eco,period_ns,1.176
rob_top_e192_eco,power_mw,73.2181
rob_top_e192_eco,setup_slack_ns,0.018325
rob_top_e192_eco,synth_cells,20505
rob_top_e192_eco,timed_endpoints,56613
rob_top_e192_eco,wire_length_um,425644
rob_top_eco,bench_accept_per_cycle,1
rob_top_eco,bench_chain_gap_cycles,2
rob_top_eco,bench_cycles,7417
rob_top_eco,bench_head_latency_cycles,8
rob_top_eco,bench_one_slice_accept_per_cycle,1
rob_top_eco,bench_one_slice_release_per_cycle,1
rob_top_eco,bench_release_per_cycle,1
rob_top_eco,cell_area_um2,5855.91
rob_top_eco,core_area_um2,48238.6
rob_top_eco,die_area_um2,48238.6
rob_top_eco,eco_changed_share,0.00468593
rob_top_eco,excepted_endpoints,678
rob_top_eco,exceptions,7
rob_top_eco,hold_slack_ns,0.008516
rob_top_eco,max_delays_ns,1.176
rob_top_eco,period_ns,1.176
rob_top_eco,power_mw,211.636
rob_top_eco,setup_slack_ns,0.024361
rob_top_eco,synth_cells,20743
rob_top_eco,timed_endpoints,56487
rob_top_eco,wire_length_um,458274
rob_top_eco_a1,bench_accept_per_cycle,1
rob_top_eco_a1,bench_chain_gap_cycles,2
rob_top_eco_a1,bench_cycles,7417
rob_top_eco_a1,bench_head_latency_cycles,8
rob_top_eco_a1,bench_one_slice_accept_per_cycle,1
rob_top_eco_a1,bench_one_slice_release_per_cycle,1
rob_top_eco_a1,bench_release_per_cycle,1
rob_top_eco_a1,cell_area_um2,5514.74
rob_top_eco_a1,core_area_um2,48238.6
rob_top_eco_a1,die_area_um2,48238.6
rob_top_eco_a1,eco_changed_share,0.0042369
rob_top_eco_a1,excepted_endpoints,678
rob_top_eco_a1,exceptions,7
rob_top_eco_a1,hold_slack_ns,0.007478
rob_top_eco_a1,max_delays_ns,1.176
rob_top_eco_a1,period_ns,1.176
rob_top_eco_a1,power_mw,211.137
rob_top_eco_a1,setup_slack_ns,0.016246
rob_top_eco_a1,synth_cells,20777
rob_top_eco_a1,timed_endpoints,56559
rob_top_eco_a1,wire_length_um,450677
rob_top_g1000,bench_accept_per_cycle,1
rob_top_g1000,bench_chain_gap_cycles,2
rob_top_g1000,bench_cycles,7424
rob_top_g1000,bench_head_latency_cycles,8
rob_top_g1000,bench_one_slice_accept_per_cycle,1
rob_top_g1000,bench_one_slice_release_per_cycle,1
rob_top_g1000,bench_release_per_cycle,1
rob_top_g1000,cell_area_um2,5610.75
rob_top_g1000,core_area_um2,48238.6
rob_top_g1000,die_area_um2,48238.6
rob_top_g1000,excepted_endpoints,452
rob_top_g1000,exceptions,7
rob_top_g1000,hold_slack_ns,0.013908
rob_top_g1000,max_delays_ns,1
rob_top_g1000,period_ns,1
rob_top_g1000,power_mw,248.088
rob_top_g1000,setup_slack_ns,0.073534
rob_top_g1000,synth_cells,20979
rob_top_g1000,timed_endpoints,37658
rob_top_g1000,wire_length_um,444182
rob_top_g1000_a1,bench_accept_per_cycle,1
rob_top_g1000_a1,bench_chain_gap_cycles,2
rob_top_g1000_a1,bench_cycles,7424
rob_top_g1000_a1,bench_head_latency_cycles,8
rob_top_g1000_a1,bench_one_slice_accept_per_cycle,1
rob_top_g1000_a1,bench_one_slice_release_per_cycle,1
rob_top_g1000_a1,bench_release_per_cycle,1
rob_top_g1000_a1,cell_area_um2,5633.51
rob_top_g1000_a1,core_area_um2,48238.6
rob_top_g1000_a1,die_area_um2,48238.6
rob_top_g1000_a1,excepted_endpoints,452
rob_top_g1000_a1,exceptions,7
rob_top_g1000_a1,hold_slack_ns,0.013048
rob_top_g1000_a1,max_delays_ns,1
rob_top_g1000_a1,period_ns,1
rob_top_g1000_a1,power_mw,248.022
rob_top_g1000_a1,setup_slack_ns,0.049881
rob_top_g1000_a1,synth_cells,21124
rob_top_g1000_a1,timed_endpoints,37706
rob_top_g1000_a1,wire_length_um,445827
