name,figure,value
maltese_c2c,bench_cycles,3288
maltese_c2c,bench_link_gbps,67.84
maltese_c2c,cell_area_um2,10049
maltese_c2c,core_area_um2,33987
maltese_c2c,die_area_um2,34873
maltese_c2c,excepted_endpoints,850
maltese_c2c,exceptions,15
maltese_c2c,hold_slack_ns,0.00562
maltese_c2c,max_delays_ns,10.98
maltese_c2c,period_ns,0.98
maltese_c2c,power_mw,106.323
maltese_c2c,setup_slack_ns,0.073937
maltese_c2c,synth_cells,52554
maltese_c2c,timed_endpoints,69308
maltese_c2c,wire_length_um,735949
maltese_c2c_1g06,bench_cycles,3299
maltese_c2c_1g06,bench_link_gbps,67.84
maltese_c2c_1g06,cell_area_um2,10049
maltese_c2c_1g06,core_area_um2,33987
maltese_c2c_1g06,die_area_um2,34873
maltese_c2c_1g06,excepted_endpoints,850
maltese_c2c_1g06,exceptions,15
maltese_c2c_1g06,hold_slack_ns,0.00562
maltese_c2c_1g06,max_delays_ns,10.943
maltese_c2c_1g06,period_ns,0.943
maltese_c2c_1g06,power_mw,109.112
maltese_c2c_1g06,setup_slack_ns,0.036937
maltese_c2c_1g06,synth_cells,52554
maltese_c2c_1g06,timed_endpoints,69308
maltese_c2c_1g06,wire_length_um,735949
maltese_c2c_1g10,bench_cycles,3308
maltese_c2c_1g10,bench_link_gbps,67.84
maltese_c2c_1g10,cell_area_um2,10049.5
maltese_c2c_1g10,core_area_um2,33987
maltese_c2c_1g10,die_area_um2,34873
maltese_c2c_1g10,excepted_endpoints,850
maltese_c2c_1g10,exceptions,15
maltese_c2c_1g10,hold_slack_ns,0.005652
maltese_c2c_1g10,max_delays_ns,10.909
maltese_c2c_1g10,period_ns,0.909
maltese_c2c_1g10,power_mw,111.959
maltese_c2c_1g10,setup_slack_ns,0.031215
maltese_c2c_1g10,synth_cells,52554
maltese_c2c_1g10,timed_endpoints,69308
maltese_c2c_1g10,wire_length_um,735974
maltese_c2c_eco,bench_cycles,3294
maltese_c2c_eco,bench_link_gbps,67.84
maltese_c2c_eco,cell_area_um2,9811.64
maltese_c2c_eco,core_area_um2,33987
maltese_c2c_eco,die_area_um2,34873
maltese_c2c_eco,excepted_endpoints,850
maltese_c2c_eco,exceptions,15
maltese_c2c_eco,hold_slack_ns,0.004552
maltese_c2c_eco,max_delays_ns,10.943
maltese_c2c_eco,period_ns,0.943
maltese_c2c_eco,power_mw,107.8
maltese_c2c_eco,setup_slack_ns,0.007936
maltese_c2c_eco,synth_cells,51151
maltese_c2c_eco,timed_endpoints,68028
maltese_c2c_eco,wire_length_um,692386
maltese_c2c_r11,bench_cycles,3294
maltese_c2c_r11,bench_link_gbps,67.84
maltese_c2c_r11,cell_area_um2,10745.1
maltese_c2c_r11,core_area_um2,33987
maltese_c2c_r11,die_area_um2,34873
maltese_c2c_r11,excepted_endpoints,852
maltese_c2c_r11,exceptions,15
maltese_c2c_r11,hold_slack_ns,0.005447
maltese_c2c_r11,max_delays_ns,10.943
maltese_c2c_r11,period_ns,0.943
maltese_c2c_r11,power_mw,109.5
maltese_c2c_r11,setup_slack_ns,0.01712
maltese_c2c_r11,synth_cells,51053
maltese_c2c_r11,timed_endpoints,68301
maltese_c2c_r11,wire_length_um,729547
maltese_c2c_r21,bench_cycles,3288
maltese_c2c_r21,bench_link_gbps,67.84
maltese_c2c_r21,cell_area_um2,9811.64
maltese_c2c_r21,core_area_um2,33987
maltese_c2c_r21,die_area_um2,34873
maltese_c2c_r21,excepted_endpoints,850
maltese_c2c_r21,exceptions,15
maltese_c2c_r21,hold_slack_ns,0.004552
maltese_c2c_r21,max_delays_ns,10.98
maltese_c2c_r21,period_ns,0.98
maltese_c2c_r21,power_mw,105.035
maltese_c2c_r21,setup_slack_ns,0.044915
maltese_c2c_r21,synth_cells,51198
maltese_c2c_r21,timed_endpoints,68028
maltese_c2c_r21,wire_length_um,692472
maltese_c2c_r21_1g06,bench_cycles,3294
maltese_c2c_r21_1g06,bench_link_gbps,67.84
maltese_c2c_r21_1g06,cell_area_um2,9811.64
maltese_c2c_r21_1g06,core_area_um2,33987
maltese_c2c_r21_1g06,die_area_um2,34873
maltese_c2c_r21_1g06,excepted_endpoints,850
maltese_c2c_r21_1g06,exceptions,15
maltese_c2c_r21_1g06,hold_slack_ns,0.004552
maltese_c2c_r21_1g06,max_delays_ns,10.943
maltese_c2c_r21_1g06,period_ns,0.943
maltese_c2c_r21_1g06,power_mw,107.8
maltese_c2c_r21_1g06,setup_slack_ns,0.007915
maltese_c2c_r21_1g06,synth_cells,51198
maltese_c2c_r21_1g06,timed_endpoints,68028
maltese_c2c_r21_1g06,wire_length_um,692472
maltese_c2c_tall,bench_cycles,3288
maltese_c2c_tall,bench_link_gbps,67.84
maltese_c2c_tall,cell_area_um2,10168.5
maltese_c2c_tall,core_area_um2,34012.2
maltese_c2c_tall,die_area_um2,34898.7
maltese_c2c_tall,die_height_to_width,2.47273
maltese_c2c_tall,excepted_endpoints,850
maltese_c2c_tall,exceptions,15
maltese_c2c_tall,hold_slack_ns,0.006091
maltese_c2c_tall,max_delays_ns,10.98
maltese_c2c_tall,period_ns,0.98
maltese_c2c_tall,power_mw,103.942
maltese_c2c_tall,setup_slack_ns,0.093356
maltese_c2c_tall,synth_cells,52554
maltese_c2c_tall,timed_endpoints,69308
maltese_c2c_tall,wire_length_um,618090
maltese_c2c_tall_1g06,bench_cycles,3299
maltese_c2c_tall_1g06,bench_link_gbps,67.84
maltese_c2c_tall_1g06,cell_area_um2,10168.5
maltese_c2c_tall_1g06,core_area_um2,34012.2
maltese_c2c_tall_1g06,die_area_um2,34898.7
maltese_c2c_tall_1g06,die_height_to_width,2.47273
maltese_c2c_tall_1g06,excepted_endpoints,850
maltese_c2c_tall_1g06,exceptions,15
maltese_c2c_tall_1g06,hold_slack_ns,0.006091
maltese_c2c_tall_1g06,max_delays_ns,10.943
maltese_c2c_tall_1g06,period_ns,0.943
maltese_c2c_tall_1g06,power_mw,106.648
maltese_c2c_tall_1g06,setup_slack_ns,0.056356
maltese_c2c_tall_1g06,synth_cells,52554
maltese_c2c_tall_1g06,timed_endpoints,69308
maltese_c2c_tall_1g06,wire_length_um,618090
