name,figure,value
sccc_part,bench_frame_cycles,5182
sccc_part,cell_area_um2,479651
sccc_part,core_area_um2,1.14539e+06
sccc_part,die_area_um2,1.15377e+06
sccc_part,excepted_endpoints,0
sccc_part,exceptions,4
sccc_part,hold_slack_ns,0.09968
sccc_part,period_ns,8.333
sccc_part,power_mw,41.722
sccc_part,setup_slack_ns,0.704359
sccc_part,synth_cells,23102
sccc_part,timed_endpoints,27236
sccc_part,wire_length_um,1.75654e+06
sccc_top,bench_frame_cycles,5182
sccc_top,cell_area_um2,648539
sccc_top,core_area_um2,4.96835e+06
sccc_top,die_area_um2,9.68919e+06
sccc_top,excepted_endpoints,3376
sccc_top,exceptions,11
sccc_top,hold_slack_ns,0.097466
sccc_top,max_delays_ns,8.333
sccc_top,period_ns,8.333
sccc_top,power_mw,244.981
sccc_top,setup_slack_ns,0.230144
sccc_top,synth_cells,25721
sccc_top,timed_endpoints,42575
sccc_top,wire_length_um,2.92599e+06
