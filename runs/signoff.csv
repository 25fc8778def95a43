name,figure,value
javari_trb,bench_treelet_cycles,421
javari_trb,cell_area_um2,8834.36
javari_trb,core_area_um2,27956.2
javari_trb,die_area_um2,29450.8
javari_trb,excepted_endpoints,1160
javari_trb,exceptions,5
javari_trb,hold_slack_ns,0.010113
javari_trb,max_delays_ns,5.60975
javari_trb,period_ns,1.2195
javari_trb,power_mw,51.0659
javari_trb,setup_slack_ns,0.053503
javari_trb,synth_cells,47622
javari_trb,timed_endpoints,61691
javari_trb,wire_length_um,349115
javari_trb5,bench_treelet_cycles,375
javari_trb5,cell_area_um2,9265.78
javari_trb5,core_area_um2,30100.6
javari_trb5,die_area_um2,31650.7
javari_trb5,excepted_endpoints,1180
javari_trb5,exceptions,5
javari_trb5,hold_slack_ns,0.010143
javari_trb5,max_delays_ns,5.58825
javari_trb5,period_ns,1.1765
javari_trb5,power_mw,60.6582
javari_trb5,setup_slack_ns,0.049257
javari_trb5,synth_cells,50661
javari_trb5,timed_endpoints,63191
javari_trb5,wire_length_um,409461
javari_trb_b0,bench_treelet_cycles,421
javari_trb_b0,cell_area_um2,8834.31
javari_trb_b0,core_area_um2,27956.2
javari_trb_b0,die_area_um2,29450.8
javari_trb_b0,excepted_endpoints,1160
javari_trb_b0,exceptions,5
javari_trb_b0,hold_slack_ns,0.010113
javari_trb_b0,max_delays_ns,5.58825
javari_trb_b0,period_ns,1.1765
javari_trb_b0,power_mw,52.1919
javari_trb_b0,setup_slack_ns,0.019123
javari_trb_b0,synth_cells,47622
javari_trb_b0,timed_endpoints,61691
javari_trb_b0,wire_length_um,349120
javari_trb_c0,bench_treelet_cycles,421
javari_trb_c0,cell_area_um2,8834.31
javari_trb_c0,core_area_um2,27956.2
javari_trb_c0,die_area_um2,29450.8
javari_trb_c0,excepted_endpoints,1160
javari_trb_c0,exceptions,5
javari_trb_c0,hold_slack_ns,0.010113
javari_trb_c0,max_delays_ns,5.55555
javari_trb_c0,period_ns,1.1111
javari_trb_c0,power_mw,53.9949
javari_trb_c0,setup_slack_ns,0.016191
javari_trb_c0,synth_cells,47622
javari_trb_c0,timed_endpoints,61691
javari_trb_c0,wire_length_um,349152
