name,figure,value
dongying_pcp,bench_cycles,65809
dongying_pcp,bench_lanes,4
dongying_pcp,bench_range_period_cycles,10
dongying_pcp,bench_spectrum_period_cycles,304
dongying_pcp,cell_area_um2,584191
dongying_pcp,core_area_um2,3.09679e+06
dongying_pcp,die_area_um2,3.17578e+06
dongying_pcp,excepted_endpoints,2226
dongying_pcp,exceptions,20
dongying_pcp,hold_slack_ns,0.071648
dongying_pcp,max_delays_ns,29.71
dongying_pcp,period_ns,9.71
dongying_pcp,power_mw,17.1812
dongying_pcp,range_period_by_lanes,40
dongying_pcp,setup_slack_ns,0.348619
dongying_pcp,synth_cells,27303
dongying_pcp,timed_endpoints,19362
dongying_pcp,wire_length_um,2.18696e+06
dongying_pcp_1_0,bench_cycles,65786
dongying_pcp_1_0,bench_lanes,4
dongying_pcp_1_0,bench_range_period_cycles,10
dongying_pcp_1_0,bench_spectrum_period_cycles,304
dongying_pcp_1_0,cell_area_um2,565173
dongying_pcp_1_0,core_area_um2,3.09679e+06
dongying_pcp_1_0,die_area_um2,3.17578e+06
dongying_pcp_1_0,excepted_endpoints,2030
dongying_pcp_1_0,exceptions,20
dongying_pcp_1_0,hold_slack_ns,0.071365
dongying_pcp_1_0,max_delays_ns,29.71
dongying_pcp_1_0,period_ns,9.71
dongying_pcp_1_0,power_mw,17.1657
dongying_pcp_1_0,range_period_by_lanes,40
dongying_pcp_1_0,setup_slack_ns,0.623898
dongying_pcp_1_0,synth_cells,27218
dongying_pcp_1_0,timed_endpoints,19164
dongying_pcp_1_0,wire_length_um,2.14348e+06
dongying_pcp_1_2,bench_cycles,65809
dongying_pcp_1_2,bench_lanes,4
dongying_pcp_1_2,bench_range_period_cycles,10
dongying_pcp_1_2,bench_spectrum_period_cycles,304
dongying_pcp_1_2,cell_area_um2,584191
dongying_pcp_1_2,core_area_um2,3.09679e+06
dongying_pcp_1_2,die_area_um2,3.17578e+06
dongying_pcp_1_2,excepted_endpoints,2232
dongying_pcp_1_2,exceptions,22
dongying_pcp_1_2,hold_slack_ns,0.071651
dongying_pcp_1_2,max_delays_ns,29.71
dongying_pcp_1_2,period_ns,9.71
dongying_pcp_1_2,power_mw,17.1899
dongying_pcp_1_2,range_period_by_lanes,40
dongying_pcp_1_2,setup_slack_ns,0.312941
dongying_pcp_1_2,synth_cells,27351
dongying_pcp_1_2,timed_endpoints,19368
dongying_pcp_1_2,wire_length_um,2.18911e+06
dongying_pcp_2_0,bench_cycles,67137
dongying_pcp_2_0,bench_lanes,4
dongying_pcp_2_0,bench_range_period_cycles,10
dongying_pcp_2_0,bench_spectrum_period_cycles,316
dongying_pcp_2_0,cell_area_um2,615379
dongying_pcp_2_0,core_area_um2,3.09679e+06
dongying_pcp_2_0,die_area_um2,3.17578e+06
dongying_pcp_2_0,excepted_endpoints,2238
dongying_pcp_2_0,exceptions,20
dongying_pcp_2_0,hold_slack_ns,0.081678
dongying_pcp_2_0,max_delays_ns,28.69
dongying_pcp_2_0,period_ns,8.69
dongying_pcp_2_0,power_mw,19.5515
dongying_pcp_2_0,range_period_by_lanes,40
dongying_pcp_2_0,setup_slack_ns,0.429123
dongying_pcp_2_0,synth_cells,27723
dongying_pcp_2_0,timed_endpoints,20576
dongying_pcp_2_0,wire_length_um,2.12024e+06
dongying_pcp_2_0_1,bench_cycles,67137
dongying_pcp_2_0_1,bench_lanes,4
dongying_pcp_2_0_1,bench_range_period_cycles,10
dongying_pcp_2_0_1,bench_spectrum_period_cycles,316
dongying_pcp_2_0_1,cell_area_um2,615379
dongying_pcp_2_0_1,core_area_um2,3.09679e+06
dongying_pcp_2_0_1,die_area_um2,3.17578e+06
dongying_pcp_2_0_1,excepted_endpoints,2238
dongying_pcp_2_0_1,exceptions,20
dongying_pcp_2_0_1,hold_slack_ns,0.081678
dongying_pcp_2_0_1,max_delays_ns,28.69
dongying_pcp_2_0_1,period_ns,8.69
dongying_pcp_2_0_1,power_mw,19.5515
dongying_pcp_2_0_1,range_period_by_lanes,40
dongying_pcp_2_0_1,setup_slack_ns,0.429123
dongying_pcp_2_0_1,synth_cells,27723
dongying_pcp_2_0_1,timed_endpoints,20576
dongying_pcp_2_0_1,wire_length_um,2.12024e+06
dongying_pcp_2_1,bench_cycles,67137
dongying_pcp_2_1,bench_lanes,4
dongying_pcp_2_1,bench_range_period_cycles,10
dongying_pcp_2_1,bench_spectrum_period_cycles,316
dongying_pcp_2_1,cell_area_um2,688376
dongying_pcp_2_1,core_area_um2,3.09679e+06
dongying_pcp_2_1,die_area_um2,3.17578e+06
dongying_pcp_2_1,excepted_endpoints,2282
dongying_pcp_2_1,exceptions,20
dongying_pcp_2_1,hold_slack_ns,0.064113
dongying_pcp_2_1,max_delays_ns,28.69
dongying_pcp_2_1,period_ns,8.69
dongying_pcp_2_1,power_mw,15.7379
dongying_pcp_2_1,range_period_by_lanes,40
dongying_pcp_2_1,setup_slack_ns,0.412407
dongying_pcp_2_1,synth_cells,29563
dongying_pcp_2_1,timed_endpoints,24100
dongying_pcp_2_1,wire_length_um,2.50573e+06
dongying_pcp_3_0,bench_cycles,67137
dongying_pcp_3_0,bench_lanes,4
dongying_pcp_3_0,bench_range_period_cycles,10
dongying_pcp_3_0,bench_spectrum_period_cycles,316
dongying_pcp_3_0,cell_area_um2,675006
dongying_pcp_3_0,core_area_um2,2.47431e+06
dongying_pcp_3_0,die_area_um2,2.54496e+06
dongying_pcp_3_0,excepted_endpoints,2282
dongying_pcp_3_0,exceptions,20
dongying_pcp_3_0,hold_slack_ns,0.016422
dongying_pcp_3_0,max_delays_ns,28.69
dongying_pcp_3_0,period_ns,8.69
dongying_pcp_3_0,power_mw,15.8555
dongying_pcp_3_0,range_period_by_lanes,40
dongying_pcp_3_0,setup_slack_ns,0.437402
dongying_pcp_3_0,synth_cells,29563
dongying_pcp_3_0,timed_endpoints,24100
dongying_pcp_3_0,wire_length_um,2.52044e+06
