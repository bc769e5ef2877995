name,figure,value
fdu,bench_frame_cycles,4096
fdu,cell_area_um2,967084
fdu,core_area_um2,3.70939e+06
fdu,die_area_um2,3.79579e+06
fdu,excepted_endpoints,3982
fdu,exceptions,10
fdu,hold_slack_ns,0.046277
fdu,max_delays_ns,14
fdu,period_ns,8.333
fdu,power_mw,63.7636
fdu,setup_slack_ns,0.386238
fdu,synth_cells,77611
fdu,timed_endpoints,29116
fdu,wire_length_um,2.90802e+06
fdu_eco,bench_frame_cycles,4096
fdu_eco,cell_area_um2,967084
fdu_eco,core_area_um2,3.70939e+06
fdu_eco,die_area_um2,3.79579e+06
fdu_eco,excepted_endpoints,3982
fdu_eco,exceptions,10
fdu_eco,hold_slack_ns,0.045721
fdu_eco,max_delays_ns,14
fdu_eco,period_ns,8.333
fdu_eco,power_mw,63.7711
fdu_eco,setup_slack_ns,0.386123
fdu_eco,synth_cells,77433
fdu_eco,timed_endpoints,29118
fdu_eco,wire_length_um,2.91451e+06
