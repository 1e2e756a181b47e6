name,figure,value
sccc_part,bench_frame_cycles,5182
sccc_part,cell_area_um2,480916
sccc_part,core_area_um2,1.14539e+06
sccc_part,die_area_um2,1.15377e+06
sccc_part,excepted_endpoints,0
sccc_part,exceptions,4
sccc_part,hold_slack_ns,0.106181
sccc_part,period_ns,8.333
sccc_part,power_mw,41.4957
sccc_part,setup_slack_ns,0.390142
sccc_part,synth_cells,23102
sccc_part,timed_endpoints,27236
sccc_part,wire_length_um,1.71145e+06
sccc_top,bench_frame_cycles,5182
sccc_top,cell_area_um2,643368
sccc_top,core_area_um2,4.96835e+06
sccc_top,die_area_um2,9.68919e+06
sccc_top,excepted_endpoints,3376
sccc_top,exceptions,11
sccc_top,hold_slack_ns,0.095147
sccc_top,max_delays_ns,8.333
sccc_top,period_ns,8.333
sccc_top,power_mw,242.811
sccc_top,setup_slack_ns,0.134205
sccc_top,synth_cells,25721
sccc_top,timed_endpoints,42575
sccc_top,wire_length_um,2.85733e+06
