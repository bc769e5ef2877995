name,figure,value
fdu,bench_frame_cycles,4096
fdu,cell_area_um2,965890
fdu,core_area_um2,3.70939e+06
fdu,die_area_um2,3.79579e+06
fdu,excepted_endpoints,3980
fdu,exceptions,10
fdu,hold_slack_ns,0.015141
fdu,max_delays_ns,14
fdu,period_ns,8.333
fdu,power_mw,63.721
fdu,setup_slack_ns,0.399885
fdu,synth_cells,77611
fdu,timed_endpoints,29115
fdu,wire_length_um,2.9067e+06
fdu_eco,bench_frame_cycles,4096
fdu_eco,cell_area_um2,965890
fdu_eco,core_area_um2,3.70939e+06
fdu_eco,die_area_um2,3.79579e+06
fdu_eco,excepted_endpoints,3980
fdu_eco,exceptions,10
fdu_eco,hold_slack_ns,0.015119
fdu_eco,max_delays_ns,14
fdu_eco,period_ns,8.333
fdu_eco,power_mw,63.7277
fdu_eco,setup_slack_ns,0.378585
fdu_eco,synth_cells,77433
fdu_eco,timed_endpoints,29117
fdu_eco,wire_length_um,2.9133e+06
