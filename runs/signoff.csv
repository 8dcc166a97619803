name,figure,value
alytus_pic-base,bench_sweep_cycles,1078
alytus_pic-base,bench_window_cycles,29624
alytus_pic-base,cell_area_um2,1.55856e+06
alytus_pic-base,core_area_um2,4.63035e+06
alytus_pic-base,die_area_um2,4.66722e+06
alytus_pic-base,excepted_endpoints,212
alytus_pic-base,exceptions,18
alytus_pic-base,hold_slack_ns,-0.017446
alytus_pic-base,max_delays_ns,8
alytus_pic-base,period_ns,8.695
alytus_pic-base,power_mw,110.055
alytus_pic-base,setup_slack_ns,0.656603
alytus_pic-base,synth_cells,83624
alytus_pic-base,timed_endpoints,49775
alytus_pic-base,wire_length_um,5.45559e+06
