name,figure,value
wiq_tile,bench_issue_rate,8
wiq_tile,cell_area_um2,3047.82
wiq_tile,core_area_um2,5212.52
wiq_tile,die_area_um2,5212.52
wiq_tile,excepted_endpoints,0
wiq_tile,exceptions,4
wiq_tile,hold_slack_ns,0.008012
wiq_tile,period_ns,1.176
wiq_tile,power_mw,8.56663
wiq_tile,setup_slack_ns,0.034385
wiq_tile,synth_cells,18303
wiq_tile,timed_endpoints,8900
wiq_tile,wire_length_um,185612
