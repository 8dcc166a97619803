name,figure,value
alytus_pic-base,bench_sweep_cycles,1078
alytus_pic-base,bench_window_cycles,29624
alytus_pic-base,cell_area_um2,1.57556e+06
alytus_pic-base,core_area_um2,4.63035e+06
alytus_pic-base,die_area_um2,4.66722e+06
alytus_pic-base,excepted_endpoints,202
alytus_pic-base,exceptions,18
alytus_pic-base,hold_slack_ns,0.001992
alytus_pic-base,max_delays_ns,8
alytus_pic-base,period_ns,8.695
alytus_pic-base,power_mw,109.916
alytus_pic-base,setup_slack_ns,0.380936
alytus_pic-base,synth_cells,83795
alytus_pic-base,timed_endpoints,49518
alytus_pic-base,wire_length_um,5.42508e+06
alytus_pic-final,bench_sweep_cycles,1078
alytus_pic-final,bench_window_cycles,29675
alytus_pic-final,cell_area_um2,1.73163e+06
alytus_pic-final,core_area_um2,4.63035e+06
alytus_pic-final,die_area_um2,4.66722e+06
alytus_pic-final,excepted_endpoints,202
alytus_pic-final,exceptions,18
alytus_pic-final,hold_slack_ns,0.048793
alytus_pic-final,max_delays_ns,8
alytus_pic-final,period_ns,8.695
alytus_pic-final,power_mw,113.836
alytus_pic-final,setup_slack_ns,0.206891
alytus_pic-final,synth_cells,93517
alytus_pic-final,timed_endpoints,54658
alytus_pic-final,wire_length_um,5.95265e+06
