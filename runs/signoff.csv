name,figure,value
fdu,bench_frame_cycles,4096
fdu,cell_area_um2,924471
fdu,core_area_um2,3.70939e+06
fdu,die_area_um2,3.79579e+06
fdu,excepted_endpoints,4032
fdu,exceptions,12
fdu,hold_slack_ns,0.022065
fdu,max_delays_ns,13
fdu,period_ns,8.333
fdu,power_mw,54.0949
fdu,setup_slack_ns,0.135991
fdu,synth_cells,77654
fdu,timed_endpoints,43493
fdu,wire_length_um,2.8936e+06
fdu_eco,bench_frame_cycles,4096
fdu_eco,cell_area_um2,924471
fdu_eco,core_area_um2,3.70939e+06
fdu_eco,die_area_um2,3.79579e+06
fdu_eco,excepted_endpoints,4030
fdu_eco,exceptions,12
fdu_eco,hold_slack_ns,0.022046
fdu_eco,max_delays_ns,13
fdu_eco,period_ns,8.333
fdu_eco,power_mw,54.1051
fdu_eco,setup_slack_ns,0.135946
fdu_eco,synth_cells,77528
fdu_eco,timed_endpoints,43493
fdu_eco,wire_length_um,2.90204e+06
