name,figure,value
vrf_lane,bench_operand_latency_cycles,5
vrf_lane,bench_operand_register_cycles,16
vrf_lane,bench_permute_latency_cycles,9
vrf_lane,bench_permute_register_cycles,32
vrf_lane,cell_area_um2,4274.94
vrf_lane,core_area_um2,20017.3
vrf_lane,die_area_um2,21260.2
vrf_lane,excepted_endpoints,1112
vrf_lane,exceptions,18
vrf_lane,hold_slack_ns,0.004259
vrf_lane,max_delays_ns,15.659
vrf_lane,period_ns,0.909
vrf_lane,power_mw,53.5096
vrf_lane,setup_slack_ns,0.001966
vrf_lane,synth_cells,19719
vrf_lane,timed_endpoints,24802
vrf_lane,wire_length_um,357566
