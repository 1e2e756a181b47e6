name,figure,value
sccc_part,bench_frame_cycles,5182
sccc_part,bench_power_from_ns,61401
sccc_part,bench_power_to_ns,190961
sccc_part,cell_area_um2,447208
sccc_part,core_area_um2,1.0851e+06
sccc_part,die_area_um2,1.09347e+06
sccc_part,excepted_endpoints,0
sccc_part,exceptions,4
sccc_part,hold_slack_ns,0.142242
sccc_part,period_ns,8.333
sccc_part,power_mw,33.0364
sccc_part,setup_slack_ns,0.66041
sccc_part,synth_cells,16884
sccc_part,timed_endpoints,28442
sccc_part,wire_length_um,1.56843e+06
sccc_top,bench_frame_cycles,5182
sccc_top,bench_power_from_ns,61401
sccc_top,bench_power_to_ns,190961
sccc_top,cell_area_um2,658943
sccc_top,core_area_um2,5.07636e+06
sccc_top,die_area_um2,9.59118e+06
sccc_top,excepted_endpoints,3474
sccc_top,exceptions,11
sccc_top,hold_slack_ns,0.135857
sccc_top,max_delays_ns,8.333
sccc_top,period_ns,8.333
sccc_top,power_mw,197.019
sccc_top,setup_slack_ns,0.290536
sccc_top,synth_cells,24038
sccc_top,timed_endpoints,44783
sccc_top,wire_length_um,2.98866e+06
