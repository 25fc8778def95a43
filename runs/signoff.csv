name,figure,value
javari_trb,bench_treelet_cycles,421
javari_trb,cell_area_um2,9992.97
javari_trb,core_area_um2,30100.6
javari_trb,die_area_um2,31650.7
javari_trb,excepted_endpoints,1150
javari_trb,exceptions,6
javari_trb,hold_slack_ns,0.014118
javari_trb,max_delays_ns,5.60975
javari_trb,period_ns,1.2195
javari_trb,power_mw,56.9437
javari_trb,setup_slack_ns,0.06335
javari_trb,synth_cells,62149
javari_trb,timed_endpoints,48484
javari_trb,wire_length_um,382995
