name,figure,value
vrf_lane,bench_operand_latency_cycles,5
vrf_lane,bench_operand_register_cycles,16
vrf_lane,bench_permute_dependent_latency_cycles,9
vrf_lane,bench_permute_fill_latency_cycles,28
vrf_lane,bench_permute_latency_cycles,10
vrf_lane,bench_permute_latency_cycles_compress,10
vrf_lane,bench_permute_latency_cycles_gather,10
vrf_lane,bench_permute_latency_cycles_slide_down,10
vrf_lane,bench_permute_latency_cycles_slide_down_offset0_even,9
vrf_lane,bench_permute_latency_cycles_slide_down_offset0_odd,10
vrf_lane,bench_permute_latency_cycles_slide_down_offset15_even,9
vrf_lane,bench_permute_latency_cycles_slide_down_offset15_odd,10
vrf_lane,bench_permute_latency_cycles_slide_down_offset16_even,9
vrf_lane,bench_permute_latency_cycles_slide_down_offset16_odd,10
vrf_lane,bench_permute_latency_cycles_slide_down_offset31_even,9
vrf_lane,bench_permute_latency_cycles_slide_down_offset31_odd,9
vrf_lane,bench_permute_latency_cycles_slide_up,10
vrf_lane,bench_permute_latency_cycles_slide_up_offset0_even,9
vrf_lane,bench_permute_latency_cycles_slide_up_offset0_odd,8
vrf_lane,bench_permute_latency_cycles_slide_up_offset15_even,9
vrf_lane,bench_permute_latency_cycles_slide_up_offset15_odd,8
vrf_lane,bench_permute_latency_cycles_slide_up_offset16_even,10
vrf_lane,bench_permute_latency_cycles_slide_up_offset16_odd,9
vrf_lane,bench_permute_latency_cycles_slide_up_offset31_even,10
vrf_lane,bench_permute_latency_cycles_slide_up_offset31_odd,9
vrf_lane,bench_permute_register_cycles,35
vrf_lane,bench_permute_register_cycles_compress,35
vrf_lane,bench_permute_register_cycles_compress_after_gather_16,35
vrf_lane,bench_permute_register_cycles_compress_after_gather_32,35
vrf_lane,bench_permute_register_cycles_compress_after_gather_64,35
vrf_lane,bench_permute_register_cycles_compress_after_gather_8,35
vrf_lane,bench_permute_register_cycles_compress_not_after_gather,32
vrf_lane,bench_permute_register_cycles_gather,32
vrf_lane,bench_permute_register_cycles_pairs,35
vrf_lane,bench_permute_register_cycles_slide,32
vrf_lane,bench_permute_register_cycles_triples,35
vrf_lane,bench_permute_slide_chain_cycles,32
vrf_lane,cell_area_um2,4203.88
vrf_lane,core_area_um2,20017.3
vrf_lane,die_area_um2,21260.2
vrf_lane,excepted_endpoints,1112
vrf_lane,exceptions,18
vrf_lane,hold_slack_ns,0.004806
vrf_lane,max_delays_ns,15.609
vrf_lane,period_ns,0.909
vrf_lane,power_mw,53.3802
vrf_lane,setup_slack_ns,0.002478
vrf_lane,synth_cells,19719
vrf_lane,timed_endpoints,24802
vrf_lane,wire_length_um,353755
vrf_lane_eco1,bench_operand_latency_cycles,5
vrf_lane_eco1,bench_operand_register_cycles,16
vrf_lane_eco1,bench_permute_dependent_latency_cycles,9
vrf_lane_eco1,bench_permute_fill_latency_cycles,28
vrf_lane_eco1,bench_permute_latency_cycles,10
vrf_lane_eco1,bench_permute_latency_cycles_compress,10
vrf_lane_eco1,bench_permute_latency_cycles_gather,10
vrf_lane_eco1,bench_permute_latency_cycles_slide_down,10
vrf_lane_eco1,bench_permute_latency_cycles_slide_down_offset0_even,9
vrf_lane_eco1,bench_permute_latency_cycles_slide_down_offset0_odd,10
vrf_lane_eco1,bench_permute_latency_cycles_slide_down_offset15_even,9
vrf_lane_eco1,bench_permute_latency_cycles_slide_down_offset15_odd,10
vrf_lane_eco1,bench_permute_latency_cycles_slide_down_offset16_even,9
vrf_lane_eco1,bench_permute_latency_cycles_slide_down_offset16_odd,10
vrf_lane_eco1,bench_permute_latency_cycles_slide_down_offset31_even,9
vrf_lane_eco1,bench_permute_latency_cycles_slide_down_offset31_odd,9
vrf_lane_eco1,bench_permute_latency_cycles_slide_up,10
vrf_lane_eco1,bench_permute_latency_cycles_slide_up_offset0_even,9
vrf_lane_eco1,bench_permute_latency_cycles_slide_up_offset0_odd,8
vrf_lane_eco1,bench_permute_latency_cycles_slide_up_offset15_even,9
vrf_lane_eco1,bench_permute_latency_cycles_slide_up_offset15_odd,8
vrf_lane_eco1,bench_permute_latency_cycles_slide_up_offset16_even,10
vrf_lane_eco1,bench_permute_latency_cycles_slide_up_offset16_odd,9
vrf_lane_eco1,bench_permute_latency_cycles_slide_up_offset31_even,10
vrf_lane_eco1,bench_permute_latency_cycles_slide_up_offset31_odd,9
vrf_lane_eco1,bench_permute_register_cycles,35
vrf_lane_eco1,bench_permute_register_cycles_compress,35
vrf_lane_eco1,bench_permute_register_cycles_compress_after_gather_16,35
vrf_lane_eco1,bench_permute_register_cycles_compress_after_gather_32,35
vrf_lane_eco1,bench_permute_register_cycles_compress_after_gather_64,35
vrf_lane_eco1,bench_permute_register_cycles_compress_after_gather_8,35
vrf_lane_eco1,bench_permute_register_cycles_compress_not_after_gather,32
vrf_lane_eco1,bench_permute_register_cycles_gather,32
vrf_lane_eco1,bench_permute_register_cycles_pairs,35
vrf_lane_eco1,bench_permute_register_cycles_slide,32
vrf_lane_eco1,bench_permute_register_cycles_triples,35
vrf_lane_eco1,bench_permute_slide_chain_cycles,32
vrf_lane_eco1,cell_area_um2,4207.92
vrf_lane_eco1,core_area_um2,20017.3
vrf_lane_eco1,die_area_um2,21260.2
vrf_lane_eco1,excepted_endpoints,1112
vrf_lane_eco1,exceptions,18
vrf_lane_eco1,hold_slack_ns,0.004805
vrf_lane_eco1,max_delays_ns,15.609
vrf_lane_eco1,period_ns,0.909
vrf_lane_eco1,power_mw,52.7794
vrf_lane_eco1,setup_slack_ns,0.006471
vrf_lane_eco1,synth_cells,19855
vrf_lane_eco1,timed_endpoints,24818
vrf_lane_eco1,wire_length_um,354309
vrf_top,bench_operand_latency_cycles,5
vrf_top,bench_operand_register_cycles,16
vrf_top,bench_permute_dependent_latency_cycles,9
vrf_top,bench_permute_fill_latency_cycles,28
vrf_top,bench_permute_latency_cycles,10
vrf_top,bench_permute_latency_cycles_compress,10
vrf_top,bench_permute_latency_cycles_gather,10
vrf_top,bench_permute_latency_cycles_slide_down,10
vrf_top,bench_permute_latency_cycles_slide_down_offset0_even,9
vrf_top,bench_permute_latency_cycles_slide_down_offset0_odd,10
vrf_top,bench_permute_latency_cycles_slide_down_offset15_even,9
vrf_top,bench_permute_latency_cycles_slide_down_offset15_odd,10
vrf_top,bench_permute_latency_cycles_slide_down_offset16_even,9
vrf_top,bench_permute_latency_cycles_slide_down_offset16_odd,10
vrf_top,bench_permute_latency_cycles_slide_down_offset31_even,9
vrf_top,bench_permute_latency_cycles_slide_down_offset31_odd,9
vrf_top,bench_permute_latency_cycles_slide_up,10
vrf_top,bench_permute_latency_cycles_slide_up_offset0_even,9
vrf_top,bench_permute_latency_cycles_slide_up_offset0_odd,8
vrf_top,bench_permute_latency_cycles_slide_up_offset15_even,9
vrf_top,bench_permute_latency_cycles_slide_up_offset15_odd,8
vrf_top,bench_permute_latency_cycles_slide_up_offset16_even,10
vrf_top,bench_permute_latency_cycles_slide_up_offset16_odd,9
vrf_top,bench_permute_latency_cycles_slide_up_offset31_even,10
vrf_top,bench_permute_latency_cycles_slide_up_offset31_odd,9
vrf_top,bench_permute_register_cycles,35
vrf_top,bench_permute_register_cycles_compress,35
vrf_top,bench_permute_register_cycles_compress_after_gather_16,35
vrf_top,bench_permute_register_cycles_compress_after_gather_32,35
vrf_top,bench_permute_register_cycles_compress_after_gather_64,35
vrf_top,bench_permute_register_cycles_compress_after_gather_8,35
vrf_top,bench_permute_register_cycles_compress_not_after_gather,32
vrf_top,bench_permute_register_cycles_gather,32
vrf_top,bench_permute_register_cycles_pairs,35
vrf_top,bench_permute_register_cycles_slide,32
vrf_top,bench_permute_register_cycles_triples,35
vrf_top,bench_permute_slide_chain_cycles,32
vrf_top,cell_area_um2,8204.92
vrf_top,core_area_um2,107273
vrf_top,die_area_um2,110146
vrf_top,excepted_endpoints,1032
vrf_top,exceptions,18
vrf_top,hold_slack_ns,0.004116
vrf_top,max_delays_ns,14.909
vrf_top,period_ns,0.909
vrf_top,power_mw,230.093
vrf_top,setup_slack_ns,0.046952
vrf_top,synth_cells,39723
vrf_top,timed_endpoints,50348
vrf_top,wire_length_um,523191
vrf_top_eco1,bench_operand_latency_cycles,5
vrf_top_eco1,bench_operand_register_cycles,16
vrf_top_eco1,bench_permute_dependent_latency_cycles,9
vrf_top_eco1,bench_permute_fill_latency_cycles,28
vrf_top_eco1,bench_permute_latency_cycles,10
vrf_top_eco1,bench_permute_latency_cycles_compress,10
vrf_top_eco1,bench_permute_latency_cycles_gather,10
vrf_top_eco1,bench_permute_latency_cycles_slide_down,10
vrf_top_eco1,bench_permute_latency_cycles_slide_down_offset0_even,9
vrf_top_eco1,bench_permute_latency_cycles_slide_down_offset0_odd,10
vrf_top_eco1,bench_permute_latency_cycles_slide_down_offset15_even,9
vrf_top_eco1,bench_permute_latency_cycles_slide_down_offset15_odd,10
vrf_top_eco1,bench_permute_latency_cycles_slide_down_offset16_even,9
vrf_top_eco1,bench_permute_latency_cycles_slide_down_offset16_odd,10
vrf_top_eco1,bench_permute_latency_cycles_slide_down_offset31_even,9
vrf_top_eco1,bench_permute_latency_cycles_slide_down_offset31_odd,9
vrf_top_eco1,bench_permute_latency_cycles_slide_up,10
vrf_top_eco1,bench_permute_latency_cycles_slide_up_offset0_even,9
vrf_top_eco1,bench_permute_latency_cycles_slide_up_offset0_odd,8
vrf_top_eco1,bench_permute_latency_cycles_slide_up_offset15_even,9
vrf_top_eco1,bench_permute_latency_cycles_slide_up_offset15_odd,8
vrf_top_eco1,bench_permute_latency_cycles_slide_up_offset16_even,10
vrf_top_eco1,bench_permute_latency_cycles_slide_up_offset16_odd,9
vrf_top_eco1,bench_permute_latency_cycles_slide_up_offset31_even,10
vrf_top_eco1,bench_permute_latency_cycles_slide_up_offset31_odd,9
vrf_top_eco1,bench_permute_register_cycles,35
vrf_top_eco1,bench_permute_register_cycles_compress,35
vrf_top_eco1,bench_permute_register_cycles_compress_after_gather_16,35
vrf_top_eco1,bench_permute_register_cycles_compress_after_gather_32,35
vrf_top_eco1,bench_permute_register_cycles_compress_after_gather_64,35
vrf_top_eco1,bench_permute_register_cycles_compress_after_gather_8,35
vrf_top_eco1,bench_permute_register_cycles_compress_not_after_gather,32
vrf_top_eco1,bench_permute_register_cycles_gather,32
vrf_top_eco1,bench_permute_register_cycles_pairs,35
vrf_top_eco1,bench_permute_register_cycles_slide,32
vrf_top_eco1,bench_permute_register_cycles_triples,35
vrf_top_eco1,bench_permute_slide_chain_cycles,32
vrf_top_eco1,cell_area_um2,8204.92
vrf_top_eco1,core_area_um2,107273
vrf_top_eco1,die_area_um2,110146
vrf_top_eco1,excepted_endpoints,1032
vrf_top_eco1,exceptions,18
vrf_top_eco1,hold_slack_ns,0.004116
vrf_top_eco1,max_delays_ns,14.909
vrf_top_eco1,period_ns,0.909
vrf_top_eco1,power_mw,225.804
vrf_top_eco1,setup_slack_ns,0.046952
vrf_top_eco1,synth_cells,39723
vrf_top_eco1,timed_endpoints,50348
vrf_top_eco1,wire_length_um,523191
vrf_top_eco2,bench_operand_latency_cycles,5
vrf_top_eco2,bench_operand_register_cycles,16
vrf_top_eco2,bench_permute_dependent_latency_cycles,9
vrf_top_eco2,bench_permute_fill_latency_cycles,28
vrf_top_eco2,bench_permute_latency_cycles,10
vrf_top_eco2,bench_permute_latency_cycles_compress,10
vrf_top_eco2,bench_permute_latency_cycles_gather,10
vrf_top_eco2,bench_permute_latency_cycles_slide_down,10
vrf_top_eco2,bench_permute_latency_cycles_slide_down_offset0_even,9
vrf_top_eco2,bench_permute_latency_cycles_slide_down_offset0_odd,10
vrf_top_eco2,bench_permute_latency_cycles_slide_down_offset15_even,9
vrf_top_eco2,bench_permute_latency_cycles_slide_down_offset15_odd,10
vrf_top_eco2,bench_permute_latency_cycles_slide_down_offset16_even,9
vrf_top_eco2,bench_permute_latency_cycles_slide_down_offset16_odd,10
vrf_top_eco2,bench_permute_latency_cycles_slide_down_offset31_even,9
vrf_top_eco2,bench_permute_latency_cycles_slide_down_offset31_odd,9
vrf_top_eco2,bench_permute_latency_cycles_slide_up,10
vrf_top_eco2,bench_permute_latency_cycles_slide_up_offset0_even,9
vrf_top_eco2,bench_permute_latency_cycles_slide_up_offset0_odd,8
vrf_top_eco2,bench_permute_latency_cycles_slide_up_offset15_even,9
vrf_top_eco2,bench_permute_latency_cycles_slide_up_offset15_odd,8
vrf_top_eco2,bench_permute_latency_cycles_slide_up_offset16_even,10
vrf_top_eco2,bench_permute_latency_cycles_slide_up_offset16_odd,9
vrf_top_eco2,bench_permute_latency_cycles_slide_up_offset31_even,10
vrf_top_eco2,bench_permute_latency_cycles_slide_up_offset31_odd,9
vrf_top_eco2,bench_permute_register_cycles,35
vrf_top_eco2,bench_permute_register_cycles_compress,35
vrf_top_eco2,bench_permute_register_cycles_compress_after_gather_16,35
vrf_top_eco2,bench_permute_register_cycles_compress_after_gather_32,35
vrf_top_eco2,bench_permute_register_cycles_compress_after_gather_64,35
vrf_top_eco2,bench_permute_register_cycles_compress_after_gather_8,35
vrf_top_eco2,bench_permute_register_cycles_compress_not_after_gather,32
vrf_top_eco2,bench_permute_register_cycles_gather,32
vrf_top_eco2,bench_permute_register_cycles_pairs,35
vrf_top_eco2,bench_permute_register_cycles_slide,32
vrf_top_eco2,bench_permute_register_cycles_triples,35
vrf_top_eco2,bench_permute_slide_chain_cycles,32
vrf_top_eco2,cell_area_um2,8180.23
vrf_top_eco2,core_area_um2,107273
vrf_top_eco2,die_area_um2,110146
vrf_top_eco2,excepted_endpoints,1032
vrf_top_eco2,exceptions,18
vrf_top_eco2,hold_slack_ns,0.004218
vrf_top_eco2,max_delays_ns,14.909
vrf_top_eco2,period_ns,0.909
vrf_top_eco2,power_mw,225.445
vrf_top_eco2,setup_slack_ns,0.028142
vrf_top_eco2,synth_cells,39726
vrf_top_eco2,timed_endpoints,50364
vrf_top_eco2,wire_length_um,522180
vrf_top_eco3,bench_operand_latency_cycles,5
vrf_top_eco3,bench_operand_register_cycles,16
vrf_top_eco3,bench_permute_dependent_latency_cycles,9
vrf_top_eco3,bench_permute_fill_latency_cycles,28
vrf_top_eco3,bench_permute_latency_cycles,10
vrf_top_eco3,bench_permute_latency_cycles_compress,10
vrf_top_eco3,bench_permute_latency_cycles_gather,10
vrf_top_eco3,bench_permute_latency_cycles_slide_down,10
vrf_top_eco3,bench_permute_latency_cycles_slide_down_offset0_even,9
vrf_top_eco3,bench_permute_latency_cycles_slide_down_offset0_odd,10
vrf_top_eco3,bench_permute_latency_cycles_slide_down_offset15_even,9
vrf_top_eco3,bench_permute_latency_cycles_slide_down_offset15_odd,10
vrf_top_eco3,bench_permute_latency_cycles_slide_down_offset16_even,9
vrf_top_eco3,bench_permute_latency_cycles_slide_down_offset16_odd,10
vrf_top_eco3,bench_permute_latency_cycles_slide_down_offset31_even,9
vrf_top_eco3,bench_permute_latency_cycles_slide_down_offset31_odd,9
vrf_top_eco3,bench_permute_latency_cycles_slide_up,10
vrf_top_eco3,bench_permute_latency_cycles_slide_up_offset0_even,9
vrf_top_eco3,bench_permute_latency_cycles_slide_up_offset0_odd,8
vrf_top_eco3,bench_permute_latency_cycles_slide_up_offset15_even,9
vrf_top_eco3,bench_permute_latency_cycles_slide_up_offset15_odd,8
vrf_top_eco3,bench_permute_latency_cycles_slide_up_offset16_even,10
vrf_top_eco3,bench_permute_latency_cycles_slide_up_offset16_odd,9
vrf_top_eco3,bench_permute_latency_cycles_slide_up_offset31_even,10
vrf_top_eco3,bench_permute_latency_cycles_slide_up_offset31_odd,9
vrf_top_eco3,bench_permute_register_cycles,35
vrf_top_eco3,bench_permute_register_cycles_compress,35
vrf_top_eco3,bench_permute_register_cycles_compress_after_gather_16,35
vrf_top_eco3,bench_permute_register_cycles_compress_after_gather_32,35
vrf_top_eco3,bench_permute_register_cycles_compress_after_gather_64,35
vrf_top_eco3,bench_permute_register_cycles_compress_after_gather_8,35
vrf_top_eco3,bench_permute_register_cycles_compress_not_after_gather,32
vrf_top_eco3,bench_permute_register_cycles_gather,32
vrf_top_eco3,bench_permute_register_cycles_pairs,35
vrf_top_eco3,bench_permute_register_cycles_slide,32
vrf_top_eco3,bench_permute_register_cycles_triples,35
vrf_top_eco3,bench_permute_slide_chain_cycles,32
vrf_top_eco3,cell_area_um2,8213.69
vrf_top_eco3,core_area_um2,107273
vrf_top_eco3,die_area_um2,110146
vrf_top_eco3,excepted_endpoints,1032
vrf_top_eco3,exceptions,18
vrf_top_eco3,hold_slack_ns,0.004259
vrf_top_eco3,max_delays_ns,14.909
vrf_top_eco3,period_ns,0.909
vrf_top_eco3,power_mw,225.509
vrf_top_eco3,setup_slack_ns,0.028634
vrf_top_eco3,synth_cells,39836
vrf_top_eco3,timed_endpoints,50364
vrf_top_eco3,wire_length_um,530462
