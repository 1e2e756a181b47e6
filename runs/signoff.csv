name,figure,value
sccc_part,bench_frame_cycles,5182
sccc_part,cell_area_um2,449144
sccc_part,core_area_um2,1.0851e+06
sccc_part,die_area_um2,1.09347e+06
sccc_part,excepted_endpoints,0
sccc_part,exceptions,4
sccc_part,hold_slack_ns,0.143174
sccc_part,period_ns,8.333
sccc_part,power_mw,30.3901
sccc_part,setup_slack_ns,0.551415
sccc_part,synth_cells,16888
sccc_part,timed_endpoints,28451
sccc_part,wire_length_um,1.5813e+06
sccc_top,bench_frame_cycles,5182
sccc_top,cell_area_um2,655740
sccc_top,core_area_um2,5.06286e+06
sccc_top,die_area_um2,9.57718e+06
sccc_top,excepted_endpoints,3422
sccc_top,exceptions,11
sccc_top,hold_slack_ns,0.137464
sccc_top,max_delays_ns,8.333
sccc_top,period_ns,8.333
sccc_top,power_mw,180.206
sccc_top,setup_slack_ns,0.121211
sccc_top,synth_cells,23952
sccc_top,timed_endpoints,44576
sccc_top,wire_length_um,2.93859e+06
