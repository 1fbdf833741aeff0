name,figure,value
wiq_tile,bench_issue_rate,8
wiq_tile,cell_area_um2,3069.35
wiq_tile,core_area_um2,5212.52
wiq_tile,die_area_um2,5212.52
wiq_tile,excepted_endpoints,0
wiq_tile,exceptions,4
wiq_tile,hold_slack_ns,0.007073
wiq_tile,period_ns,1.176
wiq_tile,power_mw,7.40269
wiq_tile,setup_slack_ns,0.036934
wiq_tile,synth_cells,18317
wiq_tile,timed_endpoints,8900
wiq_tile,wire_length_um,187908
wiq_tile-900,bench_issue_rate,8
wiq_tile-900,bench_live_groups,16
wiq_tile-900,cell_area_um2,3053.02
wiq_tile-900,core_area_um2,5212.52
wiq_tile-900,die_area_um2,5212.52
wiq_tile-900,excepted_endpoints,0
wiq_tile-900,exceptions,4
wiq_tile-900,hold_slack_ns,0.009812
wiq_tile-900,period_ns,1.11
wiq_tile-900,power_mw,7.65546
wiq_tile-900,setup_slack_ns,0.023301
wiq_tile-900,synth_cells,18280
wiq_tile-900,timed_endpoints,8900
wiq_tile-900,wire_length_um,188265
wiq_tile-lp,bench_issue_rate,8
wiq_tile-lp,bench_live_groups,16
wiq_tile-lp,cell_area_um2,3036.56
wiq_tile-lp,core_area_um2,5212.52
wiq_tile-lp,die_area_um2,5212.52
wiq_tile-lp,excepted_endpoints,0
wiq_tile-lp,exceptions,4
wiq_tile-lp,hold_slack_ns,0.011499
wiq_tile-lp,period_ns,1.176
wiq_tile-lp,power_mw,2.5617
wiq_tile-lp,setup_slack_ns,0.034243
wiq_tile-lp,synth_cells,18888
wiq_tile-lp,timed_endpoints,8900
wiq_tile-lp,wire_length_um,174493
wiq_tile-lp-busy,bench_issue_rate,8
wiq_tile-lp-busy,bench_live_groups,16
wiq_tile-lp-busy,cell_area_um2,3036.56
wiq_tile-lp-busy,core_area_um2,5212.52
wiq_tile-lp-busy,die_area_um2,5212.52
wiq_tile-lp-busy,excepted_endpoints,0
wiq_tile-lp-busy,exceptions,4
wiq_tile-lp-busy,hold_slack_ns,0.011499
wiq_tile-lp-busy,period_ns,1.176
wiq_tile-lp-busy,power_mw,5.89058
wiq_tile-lp-busy,setup_slack_ns,0.034243
wiq_tile-lp-busy,synth_cells,18888
wiq_tile-lp-busy,timed_endpoints,8900
wiq_tile-lp-busy,wire_length_um,174493
wiq_tile-sp,bench_issue_rate,8
wiq_tile-sp,bench_live_groups,16
wiq_tile-sp,cell_area_um2,3076.93
wiq_tile-sp,core_area_um2,5212.52
wiq_tile-sp,die_area_um2,5212.52
wiq_tile-sp,excepted_endpoints,0
wiq_tile-sp,exceptions,4
wiq_tile-sp,hold_slack_ns,0.011718
wiq_tile-sp,period_ns,1.176
wiq_tile-sp,power_mw,2.64608
wiq_tile-sp,setup_slack_ns,0.030348
wiq_tile-sp,synth_cells,18888
wiq_tile-sp,timed_endpoints,8964
wiq_tile-sp,wire_length_um,174443
wiq_tile-sp-busy,bench_issue_rate,8
wiq_tile-sp-busy,bench_live_groups,16
wiq_tile-sp-busy,cell_area_um2,3076.93
wiq_tile-sp-busy,core_area_um2,5212.52
wiq_tile-sp-busy,die_area_um2,5212.52
wiq_tile-sp-busy,excepted_endpoints,0
wiq_tile-sp-busy,exceptions,4
wiq_tile-sp-busy,hold_slack_ns,0.011718
wiq_tile-sp-busy,period_ns,1.176
wiq_tile-sp-busy,power_mw,5.94441
wiq_tile-sp-busy,setup_slack_ns,0.030348
wiq_tile-sp-busy,synth_cells,18888
wiq_tile-sp-busy,timed_endpoints,8964
wiq_tile-sp-busy,wire_length_um,174443
wiq_top,bench_issue_rate,8
wiq_top,cell_area_um2,2445.49
wiq_top,core_area_um2,30618.5
wiq_top,die_area_um2,54452.2
wiq_top,excepted_endpoints,2926
wiq_top,exceptions,19
wiq_top,hold_slack_ns,0.016791
wiq_top,max_delays_ns,15.176
wiq_top,period_ns,1.176
wiq_top,power_mw,67.7911
wiq_top,setup_slack_ns,0.051374
wiq_top,synth_cells,9905
wiq_top,timed_endpoints,16549
wiq_top,wire_length_um,306437
wiq_top-900,bench_issue_rate,8
wiq_top-900,bench_live_groups,16
wiq_top-900,cell_area_um2,2365.27
wiq_top-900,core_area_um2,30618.5
wiq_top-900,die_area_um2,54452.2
wiq_top-900,excepted_endpoints,2926
wiq_top-900,exceptions,19
wiq_top-900,hold_slack_ns,0.016702
wiq_top-900,max_delays_ns,15.11
wiq_top-900,period_ns,1.11
wiq_top-900,power_mw,69.7916
wiq_top-900,setup_slack_ns,0.009194
wiq_top-900,synth_cells,9855
wiq_top-900,timed_endpoints,16549
wiq_top-900,wire_length_um,315526
wiq_top-eco1,bench_issue_rate,8
wiq_top-eco1,bench_live_groups,16
wiq_top-eco1,cell_area_um2,2440.87
wiq_top-eco1,core_area_um2,30618.5
wiq_top-eco1,die_area_um2,54452.2
wiq_top-eco1,excepted_endpoints,2926
wiq_top-eco1,exceptions,19
wiq_top-eco1,hold_slack_ns,0.016791
wiq_top-eco1,max_delays_ns,15.176
wiq_top-eco1,period_ns,1.176
wiq_top-eco1,power_mw,67.7931
wiq_top-eco1,setup_slack_ns,0.051088
wiq_top-eco1,synth_cells,9882
wiq_top-eco1,timed_endpoints,16549
wiq_top-eco1,wire_length_um,308076
wiq_top-lp,bench_issue_rate,8
wiq_top-lp,bench_live_groups,16
wiq_top-lp,cell_area_um2,2397.49
wiq_top-lp,core_area_um2,30618.5
wiq_top-lp,die_area_um2,54452.2
wiq_top-lp,excepted_endpoints,2926
wiq_top-lp,exceptions,19
wiq_top-lp,hold_slack_ns,0.016555
wiq_top-lp,max_delays_ns,15.176
wiq_top-lp,period_ns,1.176
wiq_top-lp,power_mw,28.5297
wiq_top-lp,setup_slack_ns,0.041115
wiq_top-lp,synth_cells,9882
wiq_top-lp,timed_endpoints,16549
wiq_top-lp,wire_length_um,311544
wiq_top-lp-busy,bench_issue_rate,8
wiq_top-lp-busy,bench_live_groups,16
wiq_top-lp-busy,cell_area_um2,2397.49
wiq_top-lp-busy,core_area_um2,30618.5
wiq_top-lp-busy,die_area_um2,54452.2
wiq_top-lp-busy,excepted_endpoints,2926
wiq_top-lp-busy,exceptions,19
wiq_top-lp-busy,hold_slack_ns,0.016555
wiq_top-lp-busy,max_delays_ns,15.176
wiq_top-lp-busy,period_ns,1.176
wiq_top-lp-busy,power_mw,55.1441
wiq_top-lp-busy,setup_slack_ns,0.041115
wiq_top-lp-busy,synth_cells,9882
wiq_top-lp-busy,timed_endpoints,16549
wiq_top-lp-busy,wire_length_um,311544
wiq_top-rp,bench_issue_rate,8
wiq_top-rp,bench_live_groups,16
wiq_top-rp,cell_area_um2,2418.44
wiq_top-rp,core_area_um2,30618.5
wiq_top-rp,die_area_um2,54452.2
wiq_top-rp,excepted_endpoints,2926
wiq_top-rp,exceptions,19
wiq_top-rp,hold_slack_ns,0.016594
wiq_top-rp,max_delays_ns,15.176
wiq_top-rp,period_ns,1.176
wiq_top-rp,power_mw,29.1944
wiq_top-rp,setup_slack_ns,0.050528
wiq_top-rp,synth_cells,9858
wiq_top-rp,timed_endpoints,16633
wiq_top-rp,wire_length_um,308676
wiq_top-rp-busy,bench_issue_rate,8
wiq_top-rp-busy,bench_live_groups,16
wiq_top-rp-busy,cell_area_um2,2418.44
wiq_top-rp-busy,core_area_um2,30618.5
wiq_top-rp-busy,die_area_um2,54452.2
wiq_top-rp-busy,excepted_endpoints,2926
wiq_top-rp-busy,exceptions,19
wiq_top-rp-busy,hold_slack_ns,0.016594
wiq_top-rp-busy,max_delays_ns,15.176
wiq_top-rp-busy,period_ns,1.176
wiq_top-rp-busy,power_mw,55.5633
wiq_top-rp-busy,setup_slack_ns,0.050528
wiq_top-rp-busy,synth_cells,9858
wiq_top-rp-busy,timed_endpoints,16633
wiq_top-rp-busy,wire_length_um,308676
wiq_top-rp900,bench_issue_rate,8
wiq_top-rp900,bench_live_groups,16
wiq_top-rp900,cell_area_um2,2365.42
wiq_top-rp900,core_area_um2,30618.5
wiq_top-rp900,die_area_um2,54452.2
wiq_top-rp900,excepted_endpoints,2926
wiq_top-rp900,exceptions,19
wiq_top-rp900,hold_slack_ns,0.016702
wiq_top-rp900,max_delays_ns,15.11
wiq_top-rp900,period_ns,1.11
wiq_top-rp900,power_mw,69.7917
wiq_top-rp900,setup_slack_ns,0.009345
wiq_top-rp900,synth_cells,9856
wiq_top-rp900,timed_endpoints,16549
wiq_top-rp900,wire_length_um,315539
wiq_top-sp,bench_issue_rate,8
wiq_top-sp,bench_live_groups,16
wiq_top-sp,cell_area_um2,2418.44
wiq_top-sp,core_area_um2,30618.5
wiq_top-sp,die_area_um2,54452.2
wiq_top-sp,excepted_endpoints,2926
wiq_top-sp,exceptions,19
wiq_top-sp,hold_slack_ns,0.015962
wiq_top-sp,max_delays_ns,15.176
wiq_top-sp,period_ns,1.176
wiq_top-sp,power_mw,29.2185
wiq_top-sp,setup_slack_ns,0.039511
wiq_top-sp,synth_cells,9882
wiq_top-sp,timed_endpoints,16633
wiq_top-sp,wire_length_um,314369
wiq_top-sp-busy,bench_issue_rate,8
wiq_top-sp-busy,bench_live_groups,16
wiq_top-sp-busy,cell_area_um2,2418.44
wiq_top-sp-busy,core_area_um2,30618.5
wiq_top-sp-busy,die_area_um2,54452.2
wiq_top-sp-busy,excepted_endpoints,2926
wiq_top-sp-busy,exceptions,19
wiq_top-sp-busy,hold_slack_ns,0.015962
wiq_top-sp-busy,max_delays_ns,15.176
wiq_top-sp-busy,period_ns,1.176
wiq_top-sp-busy,power_mw,55.5839
wiq_top-sp-busy,setup_slack_ns,0.039511
wiq_top-sp-busy,synth_cells,9882
wiq_top-sp-busy,timed_endpoints,16633
wiq_top-sp-busy,wire_length_um,314369
