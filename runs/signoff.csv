name,figure,value
nmb,bench_lookup_latency_cycles,22
nmb,bench_lookup_latency_min_cycles,22
nmb,bench_tile_cycles,15900
nmb,cell_area_um2,5143.07
nmb,core_area_um2,58975.5
nmb,die_area_um2,61980.2
nmb,excepted_endpoints,1110
nmb,exceptions,24
nmb,hold_slack_ns,0.012458
nmb,lookup_latency_spread_cycles,0
nmb,max_delays_ns,0.889
nmb,period_ns,0.889
nmb,power_mw,65.3726
nmb,setup_slack_ns,0.08508
nmb,synth_cells,25930
nmb,timed_endpoints,35897
nmb,wire_length_um,419479
nmb_1g25,bench_lookup_latency_cycles,22
nmb_1g25,bench_lookup_latency_min_cycles,22
nmb_1g25,bench_tile_cycles,15900
nmb_1g25,cell_area_um2,4780.14
nmb_1g25,core_area_um2,58975.5
nmb_1g25,die_area_um2,61980.2
nmb_1g25,excepted_endpoints,3090
nmb_1g25,exceptions,26
nmb_1g25,hold_slack_ns,0.012594
nmb_1g25,lookup_latency_spread_cycles,0
nmb_1g25,max_delays_ns,0.8
nmb_1g25,period_ns,0.8
nmb_1g25,power_mw,67.4026
nmb_1g25,setup_slack_ns,0.045743
nmb_1g25,synth_cells,23634
nmb_1g25,timed_endpoints,36615
nmb_1g25,wire_length_um,422508
nmb_eco1,bench_lookup_latency_cycles,22
nmb_eco1,bench_lookup_latency_min_cycles,22
nmb_eco1,bench_tile_cycles,15900
nmb_eco1,cell_area_um2,5171.12
nmb_eco1,core_area_um2,58975.5
nmb_eco1,die_area_um2,61980.2
nmb_eco1,excepted_endpoints,1170
nmb_eco1,exceptions,24
nmb_eco1,hold_slack_ns,0.01299
nmb_eco1,lookup_latency_spread_cycles,0
nmb_eco1,max_delays_ns,0.889
nmb_eco1,period_ns,0.889
nmb_eco1,power_mw,65.4352
nmb_eco1,setup_slack_ns,0.08508
nmb_eco1,synth_cells,25832
nmb_eco1,timed_endpoints,36085
nmb_eco1,wire_length_um,423796
nmb_r12,bench_lookup_latency_cycles,22
nmb_r12,bench_lookup_latency_min_cycles,22
nmb_r12,bench_tile_cycles,15900
nmb_r12,cell_area_um2,4827.29
nmb_r12,cell_power_mw,15.745
nmb_r12,core_area_um2,58975.5
nmb_r12,die_area_um2,61980.2
nmb_r12,excepted_endpoints,1170
nmb_r12,exceptions,25
nmb_r12,hold_slack_ns,0.006865
nmb_r12,lookup_latency_spread_cycles,0
nmb_r12,max_delays_ns,0.889
nmb_r12,period_ns,0.889
nmb_r12,power_mw,61.3914
nmb_r12,setup_slack_ns,0.064223
nmb_r12,synth_cells,23492
nmb_r12,timed_endpoints,36615
nmb_r12,wire_length_um,440690
nmb_r14,bench_lookup_latency_cycles,22
nmb_r14,bench_lookup_latency_min_cycles,22
nmb_r14,bench_tile_cycles,15900
nmb_r14,cell_area_um2,4884.71
nmb_r14,core_area_um2,58975.5
nmb_r14,die_area_um2,61980.2
nmb_r14,excepted_endpoints,3090
nmb_r14,exceptions,26
nmb_r14,hold_slack_ns,0.012124
nmb_r14,lookup_latency_spread_cycles,0
nmb_r14,max_delays_ns,0.8
nmb_r14,period_ns,0.8
nmb_r14,power_mw,67.9145
nmb_r14,setup_slack_ns,0.059261
nmb_r14,synth_cells,23634
nmb_r14,timed_endpoints,36615
nmb_r14,wire_length_um,433497
nmb_r14_889,bench_lookup_latency_cycles,22
nmb_r14_889,bench_lookup_latency_min_cycles,22
nmb_r14_889,bench_tile_cycles,15900
nmb_r14_889,cell_area_um2,4884.71
nmb_r14_889,core_area_um2,58975.5
nmb_r14_889,die_area_um2,61980.2
nmb_r14_889,excepted_endpoints,3090
nmb_r14_889,exceptions,26
nmb_r14_889,hold_slack_ns,0.012124
nmb_r14_889,lookup_latency_spread_cycles,0
nmb_r14_889,max_delays_ns,0.889
nmb_r14_889,period_ns,0.889
nmb_r14_889,power_mw,61.3539
nmb_r14_889,setup_slack_ns,0.148261
nmb_r14_889,synth_cells,23634
nmb_r14_889,timed_endpoints,36615
nmb_r14_889,wire_length_um,433497
nmb_r15,bench_lookup_latency_cycles,22
nmb_r15,bench_lookup_latency_min_cycles,22
nmb_r15,bench_tile_cycles,15900
nmb_r15,cell_area_um2,4884.71
nmb_r15,core_area_um2,58975.5
nmb_r15,die_area_um2,61980.2
nmb_r15,excepted_endpoints,3097
nmb_r15,exceptions,28
nmb_r15,hold_slack_ns,0.012206
nmb_r15,lookup_latency_spread_cycles,0
nmb_r15,max_delays_ns,0.8
nmb_r15,period_ns,0.8
nmb_r15,power_mw,67.9154
nmb_r15,setup_slack_ns,0.059235
nmb_r15,synth_cells,23619
nmb_r15,timed_endpoints,36627
nmb_r15,wire_length_um,433781
nmb_r15_889,bench_lookup_latency_cycles,22
nmb_r15_889,bench_lookup_latency_min_cycles,22
nmb_r15_889,bench_tile_cycles,15900
nmb_r15_889,cell_area_um2,4884.71
nmb_r15_889,core_area_um2,58975.5
nmb_r15_889,die_area_um2,61980.2
nmb_r15_889,excepted_endpoints,3097
nmb_r15_889,exceptions,28
nmb_r15_889,hold_slack_ns,0.012206
nmb_r15_889,lookup_latency_spread_cycles,0
nmb_r15_889,max_delays_ns,0.889
nmb_r15_889,period_ns,0.889
nmb_r15_889,power_mw,61.3546
nmb_r15_889,setup_slack_ns,0.148235
nmb_r15_889,synth_cells,23619
nmb_r15_889,timed_endpoints,36627
nmb_r15_889,wire_length_um,433781
nmb_r16,bench_lookup_latency_cycles,22
nmb_r16,bench_lookup_latency_min_cycles,22
nmb_r16,bench_tile_cycles,15900
nmb_r16,cell_area_um2,4861.61
nmb_r16,core_area_um2,58975.5
nmb_r16,die_area_um2,61980.2
nmb_r16,excepted_endpoints,3097
nmb_r16,exceptions,26
nmb_r16,hold_slack_ns,0.011449
nmb_r16,lookup_latency_spread_cycles,0
nmb_r16,max_delays_ns,0.8
nmb_r16,period_ns,0.8
nmb_r16,power_mw,67.5288
nmb_r16,setup_slack_ns,0.007583
nmb_r16,synth_cells,23642
nmb_r16,timed_endpoints,36635
nmb_r16,wire_length_um,421509
nmb_r16_889,bench_lookup_latency_cycles,22
nmb_r16_889,bench_lookup_latency_min_cycles,22
nmb_r16_889,bench_tile_cycles,15900
nmb_r16_889,cell_area_um2,4861.61
nmb_r16_889,core_area_um2,58975.5
nmb_r16_889,die_area_um2,61980.2
nmb_r16_889,excepted_endpoints,3097
nmb_r16_889,exceptions,26
nmb_r16_889,hold_slack_ns,0.011449
nmb_r16_889,lookup_latency_spread_cycles,0
nmb_r16_889,max_delays_ns,0.889
nmb_r16_889,period_ns,0.889
nmb_r16_889,power_mw,61.0143
nmb_r16_889,setup_slack_ns,0.096583
nmb_r16_889,synth_cells,23642
nmb_r16_889,timed_endpoints,36635
nmb_r16_889,wire_length_um,421509
